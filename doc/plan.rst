Lane core plan
==============

The lane core is the digital part of a 16-lane 24G SAS/SATA backplane
retimer, built in ASAP7 for a ``core_clk`` of 1.1 GHz. Each lane takes 40 raw
bits a cycle from its PHY, finds the dword boundaries, decodes primitives and
follows OOB and speed negotiation. Each received dword then crosses a
16-by-16 crossbar to a transmit lane, where an elastic buffer inserts or
deletes ALIGN and NOTIFY primitives before the dword is encoded again for the
PHY. The per-lane work lives in one quad-lane partition, hardened once and
placed four times. The top holds the crossbar, the event counters, the
training trace and the configuration packet handler.

Ports, registers and cycle behaviour are specified in the Lane core interface.
Sizes and budgets on this page were first derived from the requirements'
cell estimates, the kit's views and that specification. The outlines were set
again from the first synthesis, and the section "Cell count" derives each
level's size from the built design.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 20 22

   * - level
     - module
     - instances
     - planned cells, as placed
     - sign-off configuration
   * - partition
     - ``rtmr_quad``
     - ``u_quad_0`` to ``u_quad_3``, west to east
     - about 24,000 each
     - ``rtmr_quad``, rev B ``rtmr_quad_eco``
   * - top
     - ``rtmr_core``
     - the chip's lane core
     - about 16,000 of its own
     - ``rtmr_core``, rev B ``rtmr_core_eco``

Both revisions must reach SIGNOFF PASS at both levels. The rev B
configurations include the same limits and add the frozen parts and the ECO's
goals.

``XBAR_REACH`` (8 to 16) is the number of receive lanes that one transmit lane
can select. It moves the top's size more than anything else, so it was set
once after the first synthesis, to bring all levels together nearest 112,000
placed cells. The first synthesis (run P2 at commit f6aa843) gave 28,566
cells a partition and 27,152 at the top with reach 16, and reach 8 took about
2,800 cells off the top without changing the partition, so the reach is 8
(``XBAR_REACH`` in the Makefile). Per-lane throughput does not depend on it. The sizes that the
design has come to are derived under "Cell count" below.

Inside the partition each lane is one ``rtmr_lane``, with ``rx_lane``
(``rx_gearbox``, ``rx_align``, ``rx_decode``, ``rx_oob``), ``tx_lane``
(``tx_elastic``, ``tx_encode``) and ``lane_regs``. The top's units are
``xbar``, ``event_counters``, ``train_trace``, ``cfg_packet``, ``cfg_bridge``
and ``reg_master``. SRAMs, clock gates and synchronizers sit behind the
wrappers ``sram_2p_64x64``, ``sram_1p_256x32``, ``clock_gate``, ``sync_2ff``
and ``reset_sync``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - enters the top
   * - ``core_clk``
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - north edge, centre
   * - ``cfg_clk``
     - 4.0 ns (250 MHz)
     - 10 ns
     - north edge, beside the configuration pins

The two clocks are asynchronous in func mode. Each has 27 ps of setup
and 8 ps of hold uncertainty in both modes. Setup is signed at SS (0.63 V,
100 C), hold at SS and FF, both with 5% OCV and extracted parasitics. Power and
IR drop use the typical corner (0.7 V, 25 C).

The modes are ``func`` and ``shift``. In ``shift`` the pin ``scan_en`` is 1 and
both clocks run at 100 MHz. No chain mixes the clocks, so no lockup latches are
needed. The requirements ask for no capture mode.

``core_rst_n`` and ``cfg_rst_n`` are asynchronous at the top. Each is
synchronized in its own domain by ``reset_sync``, whose flops are the only ones
with an asynchronous clear and are left out of the chains. All other flops
reset synchronously, because ASAP7 has no scan flop with an asynchronous
reset. The partition gets a registered copy of the synchronized
``core_rst_n``. What a reset of one domain alone does is specified in the Lane
core interface, section "Resets".

Data path and pipeline
----------------------

Receive, per lane:

#. Input register for ``phy_rx_*`` beside the south pins, with no logic in
   front of it, because the PHY budget leaves a third of the cycle.
#. ``rx_gearbox`` and ``rx_align``: comma alignment over the 40 bit offsets at
   8b/10b, and header lock and unpacking of 150-bit packets at 22.5 Gbaud.
#. ``rx_decode``: four 8b/10b decoders with running disparity, and the
   primitive decode.
#. ``rx_oob``: OOB burst timing from ``phy_rx_idle`` and speed negotiation.
#. Output register beside the north pins, which is also the crossbar's source
   register.

A dword reaches ``xbar_rx_word`` 4 cycles after its last bit at both line
codes, later only when an earlier dword of the same packet still waits
(Lane core interface, section "Receive latency").

The crossbar is one registered stage in the top. The four partitions' output
registers drive a broadcast of the 16 receive words with their valids
(16 x 41 = 656 wires) across the top. Above each partition a slice of ``xbar``
holds the ``XBAR_REACH``:1 select of each of its four transmit lanes and the
select register that drives ``xbar_tx_word``.

Transmit, per lane:

#. Input register beside the north pins. It writes the lane's 64x64 SRAM
   directly, with the class bits computed in the same cycle and stored in the
   spare width of the word.
#. ``tx_elastic``: the head window, the insert/delete decision and the
   transmit queue. The decision is a loop of one cycle, because any slip would
   misorder primitives. Its inputs are registered flags only: the window's
   class bits, ``ABOVE``, ``BELOW`` and ``NEAR_EMPTY`` from the fill of the
   cycle before, the interval flags computed a cycle ahead, and the next read
   pointer. At 8b/10b ``BELOW`` also rests once ``h0`` has waited through 15
   insertions, which the flag's register takes from the decision before, so
   the buffer drains when its source stops.
#. ``tx_encode``: 8b/10b with running disparity across the four characters of
   a cycle, or the 150-bit packer at 22.5 Gbaud.
#. Output register for ``phy_tx_*`` beside the south pins. ``phy_tx_ready`` is
   captured bare, and a request in cycle *n* is answered in *n* + 2 (Lane core
   interface, section "PHY transfers").

Latency at 22.5 Gbaud
---------------------

The requirement is at most 36 cycles at 22.5 Gbaud with the buffer at its
8-entry set point. The Lane core interface, section "Latency", states it
for every dword written after start-up with at most 8 entries ahead (*E*),
under the far-end conditions of the SAS interval and the fill bound, and
gives a bound for every dword in terms of *E*, the inserted packets that
pass it (*P*) and its place *k* in its packet. Here is where that bound
comes from. At this rate a cycle carries 22.5 / 1.1 = 20.45 line bits, so
the PHY takes a 40-bit word in one slot of every 440/225 = 1.96 cycles, and
we count in whole request slots.

We follow dword *k* of packet Q from its last bit at the receive pins.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - step
     - rule in the Lane core interface
     - cycles
   * - last bit in to the write of the buffer (*t* + 4 on the crossbar,
       the select register, the transmit input register)
     - "Receive latency", "Write side"
     - 6
   * - the rest of Q arrives: 32 (3 - *k*) bits, at most 3 - *k* receive
       words, one every 440/225 cycles
     - "PHY transfers"
     - 2 (3 - *k*)
   * - Q joins the fill in cycle *c*; the PHY words that must leave before
       the dword's last bit does
     - "Transmit queue and encoder"
     - *S* slots
   * - the *S*-th request made at or after *c*
     - "PHY transfers"
     - 2 + ceil((*S* - 1) 440/225)
   * - request to presentation
     - "PHY transfers"
     - 2

The line bits that must leave after cycle *c*, up to the dword's last bit,
are at most *L* = 106 + bits(*E*) + 150 *P* + 2 + 32 (*k* + 1), and *S* =
ceil(*L* / 40):

* 106 bits in the packer, its most at the start of a cycle, since it pops a
  dword only while fewer than 56 bits stay after the cycle's request and a
  pop adds at most 52.
* The *E* entries ahead of Q, which end at a packet boundary because Q
  starts one: floor(*E* / 4) whole packets of 150 bits and the *E* mod 4
  last dwords of one more packet with its 20 FEC bits.
* 150 bits for each inserted packet that passes the dword. This counts a
  packet that started before Q joined the fill but still had a dword
  outside the packer then: those dwords stand ahead of Q and are in
  neither the packer's bits nor the fill. A deletion only takes bits away.
* Q's header and its dwords up to this one.

The first slot at or after *c* falls by *c* + 1, and slot *j* + *m* falls at
most ceil(*m* 440/225) cycles after slot *j*. A request comes in its slot's
cycle or the next, so the *S*-th request made at or after *c* comes by *c* +
2 + ceil((*S* - 1) 440/225). A request deferred from the slot before *c*
lands in *c* and gives no later figure. This holds while the packer
answers every request with line bits, which "Transmit queue and encoder"
gives after the first packet of a start-up.

For the last dword of a packet written with 8 entries ahead (*k* = 3, *E* =
8, *P* = 0), *L* = 106 + 300 + 130 = 536 bits, *S* = 14 slots, and the bound
is 6 + 0 + 4 + ceil(13 x 440/225) = 36 cycles. Every *k* gives 36 at *E* =
8, so the set point just meets the requirement in the worst case. The
bound takes a full packer, the latest receive words and the latest request
slots together, and the bench's figure lies below it (runs/bench.rst).

An inserted packet that passes a dword costs it 150 bits, about 7.3
cycles, which rounds to 8 in whole slots. With *E* = 8 and *P* = 1 the
bound is 44 cycles, so an insertion for the interval at the set point
would break the requirement. The lane therefore inserts a packet for the
interval only when no skew dword of the far end can reach the line before
the interval ends (Lane core interface, section "Decision", rule 4). A far
end that keeps the SAS interval brings its skew packet to ``h0`` with
``since`` at most 2,044, so it gets no such insertion while its skew
packets are passed, and ``latency24g`` fails on any forced insertion.

With *E* = 8 and *k* = 0 the line bits come to exactly 440, eleven whole
slots. Any bit beyond the packer's 106 adds a slot and two cycles, so the
packer cannot grow to cover gaps in the decision's deliveries, and the
decision avoids those gaps instead. After a deletion no commit loads
``HIGH`` until the window has refilled (Lane core interface, section
"Write side").

Because the bound rises by two cycles for each entry ahead, the set point
must hold the entries ahead themselves, not only the fill on average. Each
inserted packet adds exactly four entries to every later packet, while the
phase of the far end's packets against the PHY's requests spreads the
entries ahead over up to four neighbouring values from commit to commit.
``BELOW`` inserts a packet once the fill falls under 4, counting the
inserted dwords still to be packed, so each shortfall gets exactly one
packet, and the commits after it find *E* four higher. ``HIGH`` is judged on
*E* at each commit and not on the fill in every cycle, because just after a
commit the fill stands four above that packet's *E*. A deletion needs *E*
of 10, so *E* is held at 10 or less, and a dword written at *E* of 9 or 10
has a bound of 40 or 42 and is not counted. At the low end ``BELOW``'s
packet follows a commit with *E* of 3, or lower where the phase of the far
end's words against the PHY's requests moves (2 in the example of the Lane
core interface, section "Latency"). The rules do not bound the
spread of *E*, so even a far end at this transmitter's rate can reach *E*
of 10 and a deletion, after which an insertion for the interval is not
excluded (Lane core interface, section "Latency").

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - kit macro
     - size (um)
     - count
     - wrapper
     - use
   * - two-port 64x64
     - ``fakeregfile_64x64``
     - 8.36 x 28
     - 4 a partition, 16 in all
     - ``sram_2p_64x64``
     - one elastic buffer per transmit lane
   * - single-port 256x32
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 2 at the top
     - ``sram_1p_256x32``
     - event counters (16 lanes by 16), training trace

Both ports of the two-port macro run on ``core_clk``. The kit ships no usable
model of ``fakeregfile_64x64``, so the project has its own. The macros have a
typical timing view only, so timing derates them by 10% and marks the figures
through them as estimates. All their signal pins lie on the macro's west
edge on M4, and their inputs need about 50 ps of hold at all corners, so room
is kept beside the pins for delay cells. The macros block M1 to M4 over their
whole area.

Top units
---------

``xbar`` is the four slices and their select registers. ``event_counters``
keeps a 10-bit counter per lane and event, placed above its source partition,
and flushes them round-robin into the counter SRAM. ``train_trace`` keeps one
pending entry per lane and drains the entries round-robin into the trace SRAM,
because all 16 lanes can change state in one cycle. ``cfg_packet`` parses
packets on ``cfg_clk``, ``cfg_bridge`` carries register accesses to
``core_clk`` by a request/acknowledge handshake with held data, and
``reg_master`` drives the registered register bus into the partitions. The
ordering of configuration accesses against flushes and trace writes is
specified in the Lane core interface, sections "Event counters" and "Training
trace".

Floorplan
---------

Cell area
~~~~~~~~~

We take 0.12 um\ :sup:`2` for an average placed cell. The usual figure for
the 7.5-track library is 0.10 to 0.12 um\ :sup:`2`, and we use the top of that
range because the lanes are register-heavy and all flops become scan flops.
The kit's LVT Liberty gives 0.058 um\ :sup:`2` for NAND2xp5, 0.044 for INVx1,
0.073 for AOI21xp5, 0.087 for AOI22xp5, 0.131 for XOR2xp5 and 0.365 for the
scan flop SDFHx1. Gates averaging about 0.077 with one scan flop in six give
0.12.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um\ :sup:`2`)
   * - 24,000 cells at 0.12
     - 2,880
   * - tap cells (0.029 each, about 1,300)
     - 40
   * - four 64x64 SRAMs (4 x 8.36 x 28)
     - 936
   * - total instance area
     - 3,856
   * - core at 52% utilization
     - 7,415

Utilization is counted as the placed standard cells, taps included, over the
core that the SRAM column and its 2 um halo leave. Scan flops, taps, repair
and the clock tree grow the synthesized cell area by about 20% (20.5% in the
first routed partition, 20.9% in the routed partition of commit ababffb, and
19.4% once the chains were stitched one clock gate at a time), so the
floorplan sizes the core for the grown cells at 52%. The floorplan check
holds that planned figure to 52% within half a point, with the growth of the
last routed run, and the project's own utilization check holds the routed
partition to the same band (51.62% at commit ababffb).

The shape follows from the top, which must be about three times as wide as
tall. A margin of 1.08 um (4 rows) on each side keeps the partition's rows off
its pins. With a partition core of *w* by *h*, the top (see below) is
2 x 4.32 + 4 (*w* + 2.16) + 3 x 8.1 um wide and 3.24 + (*h* + 2.16) + 46.17 um
high. Setting the width to three times the height, with *w* *h* = 7,415, gives
a core of about 90.0 by 82.4 um (height 0.92 of the width) and a partition
outline of about 92.2 by 84.5 um.

The four SRAMs form one column at the centre, two high and back to back,
16.72 um wide and 56 um high. The west pair (lanes 0 and 1) keeps R0 so that
its pins face the west lanes, the east pair (lanes 2 and 3) is mirrored (MY)
to face the east lanes, and lanes 0 and 3 take the lower row. The rows beside
the column are about 35 um wide after the 2 um clearance, so they keep their
taps. The column leaves bands of about 13 um at the south and north, where the
port registers and the first and last stages of each lane sit.

Lanes are vertical slices of about 22.5 um, lane 0 at the west. The south edge
holds the PHY pins, 88 a lane, in the order given in the Chip integration
notes, which is about 0.26 um a pin (five M5 tracks). The north edge holds the
crossbar, event, trace, register-bus, reset and scan pins (514 in all, about
0.18 um a pin) and ``core_clk`` at its middle. All partition pins are on M5.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - part, south to north
     - height (um)
   * - strip for the port buffers of the PHY ports
     - 3.24 (12 rows)
   * - row of four partitions
     - 84.5
   * - band for the crossbar, counters, trace and configuration handler
     - 46.17 (171 rows)
   * - total
     - about 134

The band is set by the 256x32 SRAMs, 42 um high with 2 um of row clearance
above and below. Across, the top is 4.32 um at each end, four partitions of
92.2 um and three channels of 8.1 um, about 402 um in all, which is three
times its height. These figures scale with the first synthesis.

The channels carry no buses, because all partition pins are on the south or
north edge. A channel of 8.1 um keeps the 2 um of row clearance that the
floorplan leaves beside each block on both sides, and about 4 um of legal rows
between for the top's cells and taps. The limit is 12 um.

The south strip holds one buffer per PHY port, 1,408 of them at about
0.073 um\ :sup:`2`, which fills 9% of the strip. The top's PHY ports lie on
its south edge directly under the partition pins they serve, on M5.

The band holds each crossbar slice and its lanes' event counters above its
partition, and the configuration handler with the ``core_clk`` and
``cfg_clk`` entry at the centre of the north edge. The counter SRAM stands at
the west end of the band (MY, pins facing east) and the trace SRAM at the east
end (R0, pins facing west), so that no broadcast wire has to pass over them.
The broadcast runs east-west on M4 and M6, which give about 960 and 720
tracks across the band, so its 656 wires take about 40% of them. The top's
16,000 cells at 0.12 um\ :sup:`2` fill about 11% of the band, so the top's
size is set by the row of partitions and its wiring, not by its cells.

Final outlines
~~~~~~~~~~~~~~

At RTL freeze the synthesized partition (28,959 cells and four SRAMs) gives
these outlines, which can join the limits:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
   * - ``rtmr_quad``
     - 106.110 x 99.360
     - 103.950 x 97.200, from (1.080, 1.080)
   * - ``rtmr_core``
     - 452.736 x 150.930
     - 450.144 x 148.770, from (1.296, 1.080)

The top is 3.0 times as wide as it is tall. Its channels between the
partitions are 8.37 to 8.80 um wide. Both outlines are now goals of the
locked limits. Synthesis at high effort (commit 5e31039) left the partition
with 27,814 cells, whose routed layout fills the same core to 52.2%.

Cell count
~~~~~~~~~~

The requirements estimate about 24,000 placed cells a partition and 16,000 at
the top, 112,000 in all. The built design has 163,989 (4 x 31,991 + 36,025,
taps and fill aside), so the estimate is not met. The record "Cells by unit
and class" in runs/ splits every level by unit and class, and the plan's size
is derived from it:

.. list-table::
   :header-rows: 1

   * - part
     - partition
     - top
   * - flops and clock gates, set by the registers of the RTL
     - 5,180
     - 4,777
   * - inverters on flop outputs
     - 4,201
     - 2,853
   * - other inverters and logic
     - 18,433
     - 15,525
   * - synthesized
     - 27,814
     - 23,155
   * - added by the layout (port, repair, clock tree and hold buffers, ties)
     - 4,177
     - 12,870
   * - routed, the plan's size
     - 32,000
     - 36,000

The plan is therefore 4 x 32,000 + 36,000 = 164,000 cells, and the project's
cell check holds the routed design within 5% of it. Two things set most of
the difference from the estimate. Every flop that the kit offers for scan has
only an inverted output, and the registers that read their value in true
polarity, mostly through their own hold gates, keep an inverter each
(runs/ record "Cells by unit and class", section on the inverters). At the
top the 256 ten-bit event counters and their flush take 14,011 cells, and
repair adds 6,220 slew buffers, 4,075 of them on the crossbar, whose
broadcast of 656 wires spans the full width. ``XBAR_REACH`` is already at its smallest.

Layers
~~~~~~

The partition routes on M1 to M6. The top routes signals on M1 to M7 and uses
M8 and M9 for power only.

Clock structure
---------------

``core_clk`` enters at the north centre of the top. The top's tree reaches each
partition's clock pin early by the partition's own insertion delay, read from
its timing view, so that the partition's port registers and the top's
registers see the edge together. At each level the registers on port paths
arrive within 30 ps of their mean. SRAM clock pins hang on the register tree,
not on a separate macro tree.

Each lane has a ``clock_gate`` that stops its data path while the lane is
disabled. The lane's enable, register decode and outgoing strobes
(``xbar_rx_valid``, ``evt_pulse``, ``trn_change``) stay on the free clock or
are cleared before the gate closes, and the data path's output registers
reset to valid 0 and idle 1 first, so a disabled lane sends nothing. The gate
is held open while the lane's reset is asserted and while ``scan_en`` is 1, so
a disabled lane is still reset and still shifts.

Timing budgets
--------------

The kit's LVT Liberty at SS gives the scan flop SDFHx1 a clock-to-output of
77 ps and a setup of about 25 ps, from a 40 ps clock edge into 2.88 fF. Under
the same conditions a NAND2xp5 or AOI22xp5 takes 20 to 33 ps, so we count
about 29 ps a gate level with its wire. OCV is 5% of the late path, about
45 ps for a path that fills the cycle and about 15 ps for a port path.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - path
     - taken from 909 ps
     - left
   * - register to register
     - uncertainty 27, OCV 45, clock-to-output 77, setup 25
     - 735 ps, about 25 gate levels
   * - transmit loop, rev A
     - uncertainty 27, OCV 45, ECO reserve 60
     - 777 ps for its cells, registers included, and wire
   * - PHY input, top port to partition register
     - outside 590, uncertainty 27, register skew 30, OCV 15, setup 25
     - 222 ps, of which 40 for the top
   * - PHY output, partition register to top port
     - outside 590, uncertainty 27, register skew 30, OCV 15, clock-to-output
       77
     - 170 ps, of which 40 for the top
   * - crossbar, partition register to select register
     - uncertainty 27, OCV 45, skew between the levels 30, clock-to-output
       77, setup 25
     - 705 ps for the select and the wire

Core paths are pipelined to about 25 LVT gate levels, fewer beside SRAM pins
and ports.

The transmit loop's cells take about 606 ps before wire (two thirds of the
period), which leaves about 171 ps of the 777 for wire. Rev A must close the
loop after routing with at least 60 ps of setup slack at SS, because the ECO
adds about one gate level to it. So the RTL takes the loop's cell delay well
below 606 ps, and the loop's cells stay in one cluster beside the SRAM read
pins.

The PHY paths leave a bare register beside each pin. The top's port buffer
and its short wire to the partition pin take about 40 ps, so the partition
sees 630 ps outside on its PHY pins, in and out. That leaves 182 ps inside the
partition on an input and 130 ps on an output.

The crossbar's longest crossing runs from lane 0's north pins to the slice
above ``u_quad_3``, about 380 um. A 16:1 select from a registered one-hot code
is about five gate levels (150 ps), which leaves about 555 ps for the
partition's stub and the broadcast wire with its repeaters. From the kit's
layer RC table (11.9 ohm and 0.176 fF a um on M6, 20.3 ohm and 0.189 fF on
M4), the bare wire's distributed delay is about 115 ps on M6 and 210 ps on M4,
so the cycle has room for repeaters and the fanout of 16 selects. The
partition's north pins see half the cycle (455 ps) outside on each side. Its
output register beside the pin uses about 100 ps of that, and the top is timed
with the partition's real arcs, so the rest goes to the broadcast.

The configuration ports have 1.6 ns outside, in and out, on ``cfg_clk``.
Crossings between the clocks and the asynchronous reset inputs are bounded to
one ``core_clk`` period by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, because the timer has no ``-datapath_only``. Each
exception carries its reason beside it.

LVT is the main flavour. SLVT is used only where repair needs it, at most 32%
of the cells, as counted by the project's cell count.

Power
-----

The partition grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, and M5
straps every 2.7 um across each SRAM's M4 supply bars. Its supply pins are its
M6 straps. The top adds M7 straps that cross the partitions' M6 straps and
an M8 and M9 mesh, fed at bumps on a 50 um pitch for each rail.

The static drop limit of 3% per rail is 21 mV at the typical 0.7 V. Partition
and top drops add, so the limit is split and locked, with 1% (7 mV) inside a
partition, from its M6 pins down to its cells, and 2% (14 mV) at the top, from
the bumps to the partitions' pins and the top's cells.

Macro power is locked at 2.0 mW for each 64x64 (8 mW a partition, 32 mW for
all 16) and 1.5 mW for each 256x32 (3 mW at the top). Logic power comes from
the workload run on the final netlists, which has not run yet. At the top,
sign-off counts each partition with the power of its own run.

Scan
----

Scan flops are swapped in after the floorplan, and the chains are stitched by
location after the first global placement. Each chain takes the flops behind
one clock gate before those behind the next, so that neighbours in a chain
share a branch of the clock tree and their links need few hold buffers. A
partition has 4 chains. The top has 4 ``core_clk`` chains and one ``cfg_clk``
chain, and passes the 16 partition chains to its ports, which gives
``scan_in[20:0]`` and ``scan_out[20:0]`` (Lane core interface, section "Ports
of the top"). Chains are balanced within a level. The clock gates' test
enable is ``scan_en``. The project's scan shift simulation flushes all
chains.

The ECO (rev B)
---------------

In SAS mode, a due ALIGN insertion waits until after the third dword of a
triple primitive sequence, unless the buffer is within two entries of empty or
the interval would expire. The Lane core interface, section "Decision",
specifies it as the rev B rule. The requirements estimate it at about 120
gates and 8 flops per partition. The rule needs eight flops a lane (the
triple bit of the five head window slots, ``NEAR_EMPTY``, ``EXPIRE`` and
``triple_open``), 32 a partition, and the gates that mask the two loop flags
``BELOW`` and ``DUE`` where the loop reads them and load ``triple_open``
into ``h0``'s triple bit when the window empties. Added or moved cells must stay under 1% of
the rev A partition's instances: 33,655 at commit 5e31039 (31,991 cells,
1,660 taps and four SRAMs, fill aside), so at most 336. It lands on the
transmit loop.

Rev A is laid out to take it. The rev A model and bench carry the rule
behind a bench option, the ECO's bench patch adds the hold with an empty
window to the model, and the class bits already mark triple primitives. The
loop cluster is placed below 60% local density, its clock leaves keep spare
fanout, and the loop keeps the 60 ps of setup slack above.

The ECO is a script on the routed rev A database, and its RTL and test
changes are patches in ``eco/`` that make applies to a copy. The top and the
partition's clock tree stay frozen, and new flops join existing clock leaves
and scan chains. The hand-off of both revisions is described in the Chip
integration notes.

Verification
------------

The Lane core interface and a SystemVerilog reference model come first. The
elastic buffer's ordering rules are model-checked in Murphi, one model of the
messages and one of the prefetch and decision pipeline. The top-level
testbench checks each transmitted dword against the model in the cycle it is
presented, and tests the partition where it stands, in all four copies. Its
``workload`` run prints ``FIGURE tx_dwords_per_kcycle`` (all lanes together,
at least 16,000) and ``latency24g`` prints ``FIGURE rx_to_tx_cycles`` (at most
36). The Design review lists the runs that cover each finding.

Fill rules at 22.5 Gbaud
------------------------

The first 22.5 Gbaud rules never lowered the fill. A deletion needs a full
window, so in the next cycle the window was empty and rule 3 inserted a
packet at once, and with the far end 200 ppm faster the buffer overflowed
after about 0.4 ms. With ``BELOW`` under 8 and ``ABOVE`` over 8, a packet
inserted at fill 7 also left the fill near 11, where the next ``BELOW``
undid any deletion. The Murphi pipeline model found the same faults (Elastic
buffer models, section "Findings"). The specification now fetches a fifth
word into the window, inserts on an empty window only when no word is on
its way, and at 22.5 Gbaud inserts only when the entries ahead of a commit
fall under 4 and deletes only above 9, so the fill rests in a band around
the set point (section "Latency at 22.5 Gbaud"). The ``offsets`` run holds
it there with the far end 200 ppm faster.


