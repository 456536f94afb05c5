Lane core interface
===================

This page specifies what is seen at the ports and registers of the lane core
(``rtmr_core``) and of its quad-lane partition (``rtmr_quad``). It is the
document that the reference model and the testbench are written from. Cycle
numbers are ``core_clk`` cycles unless a ``cfg_clk`` cycle is named. "Cycle
*n*" is the clock period that ends with the rising edge at which a register
captures the value presented during it.

Lanes are numbered 0 to 15 from west to east. Lane ``l`` lives in partition
``u_quad_q`` with ``q = l / 4`` as its local lane ``l % 4``. A bus with one
field per lane (for example ``phy_rx_data``) holds lane ``l`` in bits
``[W*l + W-1 : W*l]``.

Ports of the top
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - lane clock, 1.1 GHz
   * - ``cfg_clk``
     - in
     -
     - configuration clock, 250 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - async
     - active-low reset of the ``core_clk`` domain
   * - ``cfg_rst_n``
     - in
     - async
     - active-low reset of the ``cfg_clk`` domain
   * - ``phy_rx_data[639:0]``
     - in
     - core
     - 40 raw bits a lane, bit 0 first on the wire
   * - ``phy_rx_valid[15:0]``
     - in
     - core
     - the lane's 40 bits are new in this cycle
   * - ``phy_rx_idle[15:0]``
     - in
     - core
     - electrical idle detected on the lane's receiver in this cycle
   * - ``phy_tx_data[639:0]``
     - out
     - core
     - 40 bits a lane, bit 0 first on the wire
   * - ``phy_tx_valid[15:0]``
     - out
     - core
     - the lane's 40 bits are presented in this cycle and are taken at its end
   * - ``phy_tx_ready[15:0]``
     - in
     - core
     - request for one transmit word, two cycles ahead (see below)
   * - ``phy_tx_idle[15:0]``
     - out
     - core
     - hold the lane's transmitter in electrical idle
   * - ``phy_rate[47:0]``
     - out
     - core
     - 3 bits a lane, the line rate of the lane's receiver and transmitter
   * - ``cfg_in_data[31:0]``
     - in
     - cfg
     - configuration request word
   * - ``cfg_in_first``
     - in
     - cfg
     - the word is the first of a packet
   * - ``cfg_in_last``
     - in
     - cfg
     - the word is the last of a packet
   * - ``cfg_in_valid``
     - in
     - cfg
     - a word is offered
   * - ``cfg_in_ready``
     - out
     - cfg
     - the word is accepted at the end of the cycle if valid is also 1
   * - ``cfg_out_data[31:0]``
     - out
     - cfg
     - configuration answer word
   * - ``cfg_out_first``
     - out
     - cfg
     - the word is the first of an answer
   * - ``cfg_out_last``
     - out
     - cfg
     - the word is the last of an answer
   * - ``cfg_out_valid``
     - out
     - cfg
     - an answer word is offered
   * - ``cfg_out_ready``
     - in
     - cfg
     - the bridge takes the answer word at the end of the cycle if valid is 1
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[20:0]``
     - in
     -
     - chain inputs: 0 to 15 are the partitions' (4 a partition, in order),
       16 to 19 the top's ``core_clk`` chains, 20 its ``cfg_clk`` chain
   * - ``scan_out[20:0]``
     - out
     -
     - chain outputs, numbered as ``scan_in``

Ports of the partition
----------------------

The partition has no ``cfg_clk`` logic. Its reset input is synchronous to
``core_clk`` (a registered copy of the top's synchronized reset).

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - clock and synchronous active-low reset
   * - ``phy_rx_data[159:0]``, ``phy_rx_valid[3:0]``, ``phy_rx_idle[3:0]``
     - in
     - the four lanes' receive PHY ports, as at the top
   * - ``phy_tx_data[159:0]``, ``phy_tx_valid[3:0]``, ``phy_tx_idle[3:0]``,
       ``phy_rate[11:0]``
     - out
     - the four lanes' transmit PHY ports, as at the top
   * - ``phy_tx_ready[3:0]``
     - in
     - as at the top
   * - ``xbar_rx_word[159:0]``, ``xbar_rx_valid[3:0]``
     - out
     - received crossbar words, one a lane and cycle
   * - ``xbar_tx_word[159:0]``, ``xbar_tx_valid[3:0]``
     - in
     - crossbar words for the four transmit lanes
   * - ``evt_pulse[63:0]``
     - out
     - 16 event strobes a lane (table below)
   * - ``trn_state[31:0]``
     - out
     - 8 bits of training state a lane
   * - ``trn_change[3:0]``
     - out
     - the lane's ``trn_state`` differs from its value in the cycle before
   * - ``reg_req_valid``, ``reg_req_write``, ``reg_req_addr[7:0]``,
       ``reg_req_wdata[31:0]``
     - in
     - register request, one cycle wide
   * - ``reg_rsp_valid``, ``reg_rsp_rdata[31:0]``
     - out
     - register answer, one cycle wide
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in/out
     - scan

Crossbar word
-------------

Every word on ``xbar_rx_word`` and ``xbar_tx_word`` has 40 bits. The dword
holds the first transmitted byte in bits 7 to 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - dword
     - four bytes
   * - 35:32
     - ctl
     - bit ``i`` set: byte ``i`` is a control character (K code)
   * - 36
     - lock
     - the lock that goes with the source lane's receiver output, so every
       dword that it sends carries lock 1, the last ones before a loss of
       lock included
   * - 37
     - code error
     - the dword had an invalid code or disparity error (8b/10b), or came
       from a packet with an invalid header (128b/150b)
   * - 38
     - idle
     - electrical idle on the source lane's receiver
   * - 39
     - packet start
     - at 22.5 Gbaud, the first dword of a 128b/150b packet; 0 at other rates

The status bits 36 to 38 are driven in every cycle, with or without
``xbar_rx_valid``; the dword, ``ctl`` and bit 39 are meaningful only with
``xbar_rx_valid``.

On ``xbar_tx_word`` the crossbar clears the lock bit after a select change
up to and with the first valid word that it takes from the new source. For
an ``XBAR_SEL[i]`` write seen in cycle *w* that changes the register's value,
the words of transmit lane ``i`` have lock 0 from cycle *w* + 2 up to and
with the first one with ``xbar_tx_valid``. A write of the value that the
register already holds changes nothing. At 22.5 Gbaud the transmit lane
then drops whatever packet the old source left open (see "Write side"). At
8b/10b rates the transmit lane does not read the lock bit.

Line rates
----------

``phy_rate`` has one field of 3 bits a lane. The lane's receiver and
transmitter always run at the same rate.

.. list-table::
   :header-rows: 1

   * - code
     - line rate
     - coding
   * - 0
     - 1.5 Gbaud
     - 8b/10b
   * - 1
     - 3 Gbaud
     - 8b/10b
   * - 2
     - 6 Gbaud
     - 8b/10b
   * - 3
     - 12 Gbaud
     - 8b/10b
   * - 4
     - 22.5 Gbaud (the 24G rate)
     - 128b/150b
   * - 5 to 7
     - reserved, never driven
     -

With 8b/10b, one 40-bit PHY word holds four 10-bit characters, character 0 in
bits 9 to 0, each with bit ``a`` of the code group in its lowest bit. With
128b/150b, the bit stream is a sequence of 150-bit packets. A packet holds, in
transmission order, a 2-bit header, 128 payload bits (four dwords, dword 0
first, each with its bit 0 first) and a 20-bit FEC field. Read as a 2-bit value ``{b1, b0}`` with ``b0``
sent first, the header is 2'b01 for a data packet and 2'b10 for a control
packet; any other header is invalid. FEC is
the PHY's job. The core neither checks nor corrects the received FEC field,
and transmits it as 20 zero bits that the PHY fills.

A control packet carries four primitive dwords. On the crossbar every dword of
a control packet has ``ctl = 4'b0001``, the same as a primitive received with
8b/10b, and every dword of a data packet has ``ctl = 0``.

PHY transfers
-------------

Receive. The PHY presents 40 bits with ``phy_rx_valid`` = 1 for one cycle each.
At a line rate ``R`` Gbaud words come in about ``R / 44`` of the cycles. At
8b/10b rates they may come in any cycle. At 22.5 Gbaud each word comes in
its slot's cycle or the cycle after, in order and never two in one cycle,
as the requests of the transmit side do (below), with the slots at the far
end's rate, which is within 200 ppm of this transmitter's.
``phy_rx_idle`` is sampled in every cycle, with or without valid.

Transmit. ``phy_tx_ready`` = 1 in cycle *n* requests one word. The word is
presented with ``phy_tx_valid`` = 1 in cycle *n* + 2 and the PHY takes it at the
end of that cycle. Every request of an enabled lane is answered by exactly one
word, in exactly that cycle, and ``phy_tx_valid`` is 0 in every other cycle.
``phy_tx_data`` is all zeros while ``phy_tx_valid`` is 0. A disabled lane
ignores requests. The PHY must request two cycles ahead of the moment its
gearbox needs the word.

At 22.5 Gbaud the gearbox takes one 40-bit word every 440/225 cycles, so its
slots fall in the cycles ceil(*p* + *k* * 440 / 225) for a phase *p* that
stays fixed while the lane runs. Requests cross into ``core_clk`` through a
synchronizer, so the PHY makes each request in its slot's cycle or in the
cycle after, in slot order and never two in one cycle. A request deferred
onto the next slot's cycle defers that slot's request too. The PHY may
therefore request in two consecutive cycles, and in three where two slots
fall in consecutive cycles, and never more than 46 times in 88 consecutive
cycles. The lane answers every request of such a pattern with packet bits from
its first answered word on (see "Transmit queue and encoder").

``phy_tx_idle`` of transmit lane ``i`` follows the ``idle`` status bit of the
receive lane that its crossbar select names, so that OOB bursts and gaps are
passed through with their lengths unchanged. The delay from ``phy_rx_idle`` of
the source lane to ``phy_tx_idle`` is fixed at ``L_IDLE`` = 8 cycles. A
transmit lane whose select names no lane, or that is disabled, holds
``phy_tx_idle`` = 1. ``phy_tx_idle`` in cycle *x* + 3 follows the ``idle``
bit of the lane's crossbar word in cycle *x*, and a select that names no lane
sets that bit from cycle *w* + 2, so a select write seen in cycle *w* shows
on ``phy_tx_idle`` from *w* + 5, to and from no lane alike. Requests are
answered as usual while ``phy_tx_idle`` is 1, and the PHY ignores the words.

Lane enable
-----------

A lane is enabled by the ``ENABLE`` bit of its ``LANE_CTRL`` register. A lane's receive
and transmit halves are enabled together. While a lane is disabled:

* ``phy_tx_valid`` = 0, ``phy_tx_idle`` = 1, ``phy_tx_data`` = 0 and
  ``phy_rate`` = 0 from cycle *n* + 4, where *n* is the cycle in which the
  partition sees ``reg_req_valid`` of the ``LANE_CTRL`` write; a request made
  in *n* + 1 is still answered, later ones are not;
* ``xbar_rx_valid`` = 0, ``evt_pulse`` = 0 and ``trn_change`` = 0 from the
  same cycle, and the lane's status bits on the crossbar are
  ``lock`` = 0, ``code error`` = 0, ``idle`` = 1;
* its data path is reset and then its clock is stopped.

The lane's clock stops after the ends of cycles *n* + 2 and *n* + 3, which
apply the data path's reset. When the lane is enabled again (a write seen in
cycle *n*), its data path leaves reset at the end of *n* + 3 and the first
request answered is the one made in *n* + 3. It starts from its reset state:
no dword lock, an empty elastic buffer, training state ``WAIT_OOB``. Nothing
from before the disable is ever sent. A lane enabled with ``FORCE_RATE`` set
and a ``FORCE_RATE_VALUE`` other than 0 takes that rate in *n* + 4, which is a
change of rate for its transmit half, so the requests made in *n* + 3 and
*n* + 4 are not answered and the first answered is the one made in *n* + 5.

Events
------

Each lane has 16 event strobes, ``evt_pulse[16*k + e]`` for local lane ``k``.
A strobe is 1 for one cycle for each event. Each is counted by the event
counters at the top.

.. list-table::
   :header-rows: 1

   * - e
     - name
     - one strobe for each
   * - 0
     - ``RX_DWORD``
     - dword sent to the crossbar
   * - 1
     - ``RX_CODE_ERR``
     - received dword with an invalid 10-bit code
   * - 2
     - ``RX_DISP_ERR``
     - received dword with a running disparity error
   * - 3
     - ``RX_LOCK_LOST``
     - loss of dword or header lock
   * - 4
     - ``RX_ALIGN``
     - ALIGN primitive received
   * - 5
     - ``RX_NOTIFY``
     - NOTIFY primitive received
   * - 6
     - ``OOB_COMINIT``
     - COMINIT detected
   * - 7
     - ``OOB_COMWAKE``
     - COMWAKE detected
   * - 8
     - ``OOB_COMSAS``
     - COMSAS detected
   * - 9
     - ``TX_DWORD``
     - dword taken by the transmit PHY (one per answered request at 8b/10b,
       one per dword packed at 128b/150b)
   * - 10
     - ``TX_INSERT``
     - primitive inserted by the elastic buffer
   * - 11
     - ``TX_DELETE``
     - dword deleted by the elastic buffer
   * - 12
     - ``TX_OVERFLOW``
     - valid crossbar word that finds the elastic buffer full (at
       22.5 Gbaud ``fill`` + ``pkt_words`` = 64), whether or not it would
       have been written
   * - 13
     - ``TX_UNDERRUN``
     - request answered while the transmit queue was empty
   * - 14
     - ``RX_HDR_ERR``
     - 128b/150b packet with an invalid header
   * - 15
     - ``TRN_CHANGE``
     - change of the training state

The receive events of a dword (0, 1, 2, 4 and 5, and 14 with the first dword
of its packet) are raised in the cycle in which the dword is on
``xbar_rx_word`` with ``xbar_rx_valid``, so a dword dropped before it goes to
the crossbar, by a disable or a change of rate, raises none.
``RX_LOCK_LOST`` comes one cycle later, in the cycle after the dword that
brings the error count to 4 is on the crossbar (at 128b/150b, the last dword
of the packet whose header brings it to 4). A disable or a change of rate
raises none when it resets the receiver before that cycle, and none when it
drops a held lock.

``RX_ALIGN`` and ``RX_NOTIFY`` recognize a primitive by its characters, and a
code error in the dword does not stop the count. At 8b/10b a dword is an
ALIGN when its four code groups are those of one of the ALIGNs in
"Primitives", and a NOTIFY when its first two code groups are K28.5 and D31.3
and neither of the last two is a control code group. Both disparity forms of
a code group match. So an ALIGN(1) whose K28.5 arrives in the wrong disparity
raises ``RX_ALIGN`` and ``RX_DISP_ERR`` for the same dword, and a NOTIFY with
an invalid code group in its third or fourth character raises ``RX_NOTIFY``
and ``RX_CODE_ERR``, while an invalid code group anywhere in an ALIGN leaves
no ALIGN to count. At 128b/150b every ALIGN and NOTIFY dword of a control
packet counts. A packet with an invalid header carries no primitive, because
its dwords go to the crossbar with ``ctl`` = 0.

Training state
--------------

``trn_state[8*k+7 : 8*k]`` is ``{rate[2:0], lock, state[3:0]}``.

.. list-table::
   :header-rows: 1

   * - state
     - name
     - meaning
   * - 0
     - ``WAIT_OOB``
     - no OOB sequence seen since reset, enable or loss of link
   * - 1
     - ``COMINIT``
     - COMINIT seen
   * - 2
     - ``COMSAS``
     - COMSAS seen (SAS)
   * - 3
     - ``COMWAKE``
     - COMWAKE seen (SATA)
   * - 4
     - ``NEGOTIATE``
     - trying the rate in ``rate``; a window of ``SNW_WINDOW`` cycles
   * - 5
     - ``LINKED``
     - dword or header lock held at ``rate``
   * - 6 to 15
     - reserved
     - never entered

``rate`` is the value driven on ``phy_rate``. ``lock`` is the lock bit (bit 36)
of the lane's crossbar word in the same cycle. ``trn_change`` is 1 in every
cycle in which the lane's ``trn_state`` differs from the cycle before.

Receive lane
------------

OOB detection
~~~~~~~~~~~~~

A burst is a run of cycles with ``phy_rx_idle`` = 0 and a gap a run with
``phy_rx_idle`` = 1 between two bursts. A gap of ``G`` cycles is classed as

.. list-table::
   :header-rows: 1

   * - ``G`` (cycles)
     - class
     - nominal gap
   * - 39 to 192
     - COMWAKE
     - 106.7 ns
   * - 193 to 577
     - COMINIT
     - 320 ns
   * - 578 to 1732
     - COMSAS
     - 960 ns

A burst of more than 192 cycles, or a gap outside these ranges, clears the
count. Four consecutive gaps of one class, ended by the fifth burst, detect
that signal: its event strobe and the training change follow within 4 cycles
of the fifth burst's first cycle, and the count starts again.

Speed negotiation tracking
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane follows the link's negotiation with the states above:

* ``WAIT_OOB`` goes to ``COMINIT`` on COMINIT.
* ``COMINIT`` goes to ``COMSAS`` on COMSAS and to ``COMWAKE`` on COMWAKE.
* ``COMSAS`` goes to ``NEGOTIATE`` at ``rate`` = ``MAX_RATE``.
  ``COMWAKE`` goes to ``NEGOTIATE`` at ``rate`` = min(``MAX_RATE``, 2), since
  SATA stops at 6 Gbaud. Both moves happen in the cycle after the state is
  entered.
* ``NEGOTIATE`` goes to ``LINKED`` whenever the receiver holds lock, also
  when it held lock on entry. ``state`` is ``LINKED`` from the first cycle
  after entry in which ``lock`` is 1. When
  ``SNW_WINDOW`` cycles pass without lock, it lowers ``rate`` by one and starts
  a new window, or goes to ``WAIT_OOB`` from rate 0. A far end at a lower
  rate gives no header lock at 22.5 Gbaud (see "Header lock at 128b/150b"),
  so the lane moves on to rate 3 when that window ends. At 22.5 Gbaud a
  window must last the far end's lock time from that section, 8,800 cycles
  for a far end that sends primitives. With the reset value of
  ``SNW_WINDOW`` (1,100 cycles) lock comes in time only when the search
  starts close enough to the packet boundary.
* ``LINKED`` goes to ``WAIT_OOB`` on loss of lock, and any state goes to
  ``COMINIT`` on COMINIT.
* With ``FORCE_RATE`` set, the lane ignores OOB and stays at ``FORCE_RATE_VALUE``
  in ``NEGOTIATE`` or ``LINKED``, as lock comes and goes. When ``FORCE_RATE``
  is cleared, the state and rate stay as they are and tracking goes on from
  there, with a new window in ``NEGOTIATE``.

A change of ``rate`` restarts the receiver's lock search, as a reset or an
enable does. It drops the dwords not yet sent to the crossbar, the lock, the
candidate and the previous word. The first word searched is the one presented
in the first cycle at the new rate, or in cycle *n* + 3 after an enable seen
in cycle *n*. A change of ``rate`` also resets the
lane's transmit half, so that a packet boundary at 22.5 Gbaud always starts
from ``phase`` 0 and no dword framed for one rate is sent at another. The
transmit half keeps a registered copy of the rate. In a cycle *c* in which the
rate differs from that copy, every other register of the transmit half takes
its reset value at the end of *c* (elastic buffer pointers, window, interval
and rotation state, queue, encoder or packer, the request registers, the
output registers and the ``phy_tx_idle`` delay, which resets to 1). Requests
made in *c* - 1 and *c* are not answered; the first answered is made in
*c* + 1.

Dword lock at 8b/10b
~~~~~~~~~~~~~~~~~~~~

The receiver keeps the previous valid word, so that a dword may start at any
of 40 bit offsets. It looks for a K28.5 code group (``0011111010`` or
``1100000101``, bit ``a`` first) at every offset. Without lock, the first K28.5
at offset ``o`` makes ``o`` the candidate, and a second K28.5 at the same
offset gives lock at ``o``; a K28.5 at another offset replaces the candidate.
From lock on, every valid word yields the dword that starts at offset ``o``,
beginning with the one whose first character is that second K28.5. In the
first word searched after a reset, an enable or a change of rate, which has
no previous word, only a K28.5 at its bit 0 can be found.

Each of the four characters is decoded with the usual 8b/10b tables. A
character that is not a valid code group sets ``code error`` and raises
``RX_CODE_ERR`` once for the dword, and is delivered as the data byte 0x00
with its ``ctl`` flag clear. A valid code group of the wrong running
disparity raises ``RX_DISP_ERR`` and sets ``code error`` too. Running
disparity starts from the disparity of the locking K28.5. An error counter
counts dwords with ``code error``; 16 consecutive good dwords clear it, and a
count of 4 loses lock (``RX_LOCK_LOST``). The dword that brings the count to
4 is still sent.

Header lock at 128b/150b
~~~~~~~~~~~~~~~~~~~~~~~~

The receiver keeps a candidate packet boundary and checks each candidate
header. The first candidate header after a reset, an enable or a change of
rate is bits 0 and 1 of the first word searched. Before lock, a data header
is valid, and a control header is valid only when dword 0 starts with K28.5
(8'hBC), as every control packet does. Such a header is called marked. Its
ten bits, b0 first, are 0, 1, 0, 0, 1, 1, 1, 1, 0, 1.

Valid headers at one boundary form a run. The run gives lock at its eighth
header when a marked header is among the eight, and otherwise at its first
marked header after the eighth. The four dwords of the packet that gave lock
are the first sent. An invalid header ends the run and slips the boundary by
one bit, so the next candidate header lies 151 bits on. A run without a
marked header also slips when it reaches its limit, which is 8 headers
during the first 150 slips of a search and 512 headers after them. A search
starts after a reset, an enable, a change of rate or a loss of lock.

After lock, a packet with an invalid header raises ``RX_HDR_ERR`` and is sent
with ``code error`` set on its four dwords, and counts in the error counter as
above (16 good packets clear it, 4 lose lock). The packet whose header
brings the count to 4 is still sent, its dwords with lock 1, and the search
goes on at the next packet boundary, 150 bits on. From lock on, a control
header needs no K28.5.

The first pass visits each of the 150 boundaries for at most 8 packets.
Later runs last up to 512 packets because a far end that keeps only the SAS
minimum (a packet that starts with an ALIGN or NOTIFY in every 2,048 dwords)
may send 511 data packets between two marked headers. A packet lasts 6.67 ns
(7.33 cycles), which gives these worst-case lock times:

.. list-table::
   :header-rows: 1

   * - far end sends
     - lock within
   * - a packet that starts with K28.5 in every 8 packets, for example
       repeated primitives
     - 150 x 8 = 1,200 packets, 8.0 us, 8,800 cycles (first pass)
   * - the SAS minimum of packets that start with an ALIGN or NOTIFY
     - 1,200 + 150 x 512 = 78,000 packets, 520 us, 572,000 cycles
   * - no control packet that starts with K28.5
     - never

A line without such packets keeps the search slipping for as long as it
lasts. In ``NEGOTIATE`` the window then ends without lock and the lane lowers
its rate. With ``FORCE_RATE`` it stays in ``NEGOTIATE`` and sends nothing.

The mark keeps two kinds of line from giving lock at a wrong boundary. A far
end at a lower 8b/10b rate, whose line the PHY delivers sampled at
22.5 Gbaud, gives valid headers at a wrong boundary for as long as it
repeats its primitives, because the 150 samples of a packet last exactly 10,
20, 40 or 80 of its bits. But a marked header holds two bits that differ
from both of their neighbours 7 bits apart (b1 and bit 8), and every bit of
that line lasts at least 1.875 samples, so two bits that show in one sample
each lie at least 14 samples apart. At 22.5 Gbaud a stream of primitives
repeats every 150 bits, and many wrong boundaries show a data header in
every packet. The run limit moves the search past them, and only the true
boundary is marked, since the K28.5 of dwords 1 to 3 of an ALIGN follows
the bits 1, 0 or 0, 0 of the dword before it. One exception is left: the
boundary 8 bits early is marked too when the last eight FEC bits of a
packet are 0, 1, 0, 0, 1, 1, 1, 1 and a control header follows, so a far
end whose repeated packets carry such fixed FEC bits can still give lock
there.

Primitives
~~~~~~~~~~

A primitive is a dword with ``ctl`` = 4'b0001 and byte 0 = K28.5 (8'hBC).

.. list-table::
   :header-rows: 1

   * - primitive
     - dword (byte 3 to byte 0)
     - characters
   * - ALIGN(0)
     - 32'h7B4A_4ABC
     - K28.5 D10.2 D10.2 D27.3
   * - ALIGN(1)
     - 32'h0707_07BC
     - K28.5 D07.0 D07.0 D07.0
   * - ALIGN(2)
     - 32'h6161_61BC
     - K28.5 D01.3 D01.3 D01.3
   * - ALIGN(3)
     - 32'h7B7B_7BBC
     - K28.5 D27.3 D27.3 D27.3
   * - NOTIFY
     - byte 1 = 8'h7F (D31.3)
     - K28.5 D31.3 and any two data characters

SATA's ALIGN has the code of ALIGN(0). Which primitives the link layer sends as
triple primitive sequences is set per lane by ``TRIPLE_VALUE`` and
``TRIPLE_MASK``: a primitive ``d`` is of the triple class when
``((d ^ TRIPLE_VALUE) & TRIPLE_MASK) == 0``. The reset values match no
primitive.

Receive latency
~~~~~~~~~~~~~~~

At 8b/10b a dword whose last bit arrives in cycle *t* is on
``xbar_rx_word`` with ``xbar_rx_valid`` in cycle *t* + 4. At 128b/150b the
dwords of a packet leave in order, one a cycle at most: dword ``k`` leaves in
cycle max(*t_k* + 4, *e_(k-1)* + 1), where *t_k* is the cycle in which its
last bit arrives and *e_(k-1)* the cycle in which the dword before it left.

Configuration stream
--------------------

Both streams use valid/ready on ``cfg_clk``: a word passes at the end of a
cycle in which valid and ready are both 1. A packet is a run of words from one
with ``first`` = 1 to one with ``last`` = 1 (a single word may carry both).
An offered answer word stays on ``cfg_out_*``, unchanged, until it passes or
a ``cfg_clk`` reset drops it.

Requests
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - header
     - 31:28
     - ``op``: 4'h1 read, 4'h2 write
   * -
     - 27:24
     - reserved, must be 0
   * -
     - 23:16
     - ``tag``, returned in the answer
   * -
     - 15:0
     - ``addr``, a register address
   * - data (write only)
     - 31:0
     - the value to write

A read packet is the header alone. A write packet is the header and one data
word.

Answers
~~~~~~~

Every accepted header gets exactly one answer, in the order of the headers.
The answer's header has ``first`` = 1, and repeats ``op``, ``tag`` and
``addr`` of the request, with ``status`` in bits 27 to 24:

.. list-table::
   :header-rows: 1

   * - status
     - meaning
     - answer words
   * - 0
     - done
     - a read: header and the read data (``last`` on the data); a write: the
       header alone
   * - 1
     - malformed or cut packet, dropped
     - header alone
   * - 2
     - the access overlapped a ``core_clk`` reset and may not have been done
     - header alone
   * - 3
     - no register at ``addr``; a write is ignored
     - header alone

A packet is malformed when ``op`` is neither read nor write, the reserved bits
are not 0, or it has the wrong number of words. A word with ``first`` = 1 that
arrives before the current packet's ``last`` cuts that packet: the cut packet
is answered with status 1 and the new word starts a new packet. A malformed
packet is read to its last word and then answered. A word with ``first`` = 0
outside a packet is discarded with no answer, because it has no header to
answer.

After ``cfg_rst_n`` the handler discards words until one with ``first`` = 1
arrives. It never answers a packet whose header was accepted before the reset;
the bridge must drop its own wait for such answers when it sees
``cfg_in_ready`` fall. ``cfg_in_ready`` is 0 and ``cfg_out_valid`` is 0 while
``cfg_rst_n`` is asserted and for two to three cycles after it ends, while the
reset leaves its synchronizer.

Only one request is in flight in the ``core_clk`` domain at a time. A write
answer is sent once the write is done in its register. A read answer carries
the value of the register at one instant between the request and the answer.

Registers
---------

Addresses are 16 bits. Registers are 32 bits; unused bits read 0 and ignore
writes. A write to a read-only register is ignored and answered with
status 0.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - address
     - name
     - access
     - contents
   * - 16'h0000
     - ``ID``
     - RO
     - 32'h5254_4D52
   * - 16'h0001
     - ``SCRATCH``
     - RW
     - any value, reset 0
   * - 16'h0003
     - ``XBAR_REACH``
     - RO
     - the build's crossbar reach
   * - 16'h0004
     - ``TRACE_STATUS``
     - RW
     - [7:0] next trace write index (a write sets it, and wins over a trace
       write in the same cycle), [8] overflow (sticky, write 1 to clear; a new
       overflow in the same cycle wins); reset 0
   * - 16'h0010 + ``i``
     - ``XBAR_SEL[i]``
     - RW
     - source of transmit lane ``i``: [3:0] ``s``, [4] enable; reset 0
   * - 16'h1000 + 16'h100 * ``l`` + ``r``
     - lane registers
     - 
     - register ``r`` of lane ``l``, table below
   * - 16'h2000 + 16 * ``l`` + ``e``
     - ``EVENT[l][e]``
     - RW
     - 32-bit count of event ``e`` of lane ``l``, wrapping; a write sets it
   * - 16'h3000 + ``n``
     - ``TRACE[n]``
     - RO
     - trace entry ``n``, 0 to 255

With ``XBAR_SEL[i]`` enabled, transmit lane ``i`` takes receive lane
``(4 * (i / 4) + s) mod 16``, provided ``s`` < ``XBAR_REACH``; otherwise it
has no source. With reach 16 every transmit lane can select every receive
lane. The design is built with reach 8, the setting that brings its placed
size nearest the planned one: each transmit lane reaches the four receive
lanes of its own partition and the four of the next partition to the east,
and partition 3 reaches partition 0.

Lane registers (``r``):

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 64

   * - r
     - name
     - access
     - contents
   * - 0
     - ``LANE_CTRL``
     - RW
     - [0] ``SATA`` mode, [1] ``FORCE_RATE``, [4:2] ``FORCE_RATE_VALUE``,
       [7:5] ``MAX_RATE`` (reset 4), [8] ``ENABLE``; others reset 0
   * - 1
     - ``LANE_STATUS``
     - RO
     - [7:0] ``trn_state``, [8] receive idle, [15:9] elastic buffer fill
   * - 2
     - ``SNW_WINDOW``
     - RW
     - [19:0] window length in cycles, reset 20'd1100 (1 us). A write takes
       effect at the next window, and 0 gives windows of one cycle.
   * - 3
     - ``TRIPLE_VALUE``
     - RW
     - reset 32'hFFFF_FFFF
   * - 4
     - ``TRIPLE_MASK``
     - RW
     - reset 32'hFFFF_FFFF
   * - 5
     - ``EB_MAX_FILL``
     - RW
     - [6:0] highest fill since last written or since the transmit half
       was last reset (a disable or a change of rate). Any write clears it.

A ``FORCE_RATE_VALUE`` or ``MAX_RATE`` of 5 to 7 reads back as written and
works as 4 (22.5 Gbaud), so ``phy_rate`` never carries 5 to 7.

On the register bus, the top sends an access for lane ``l`` to partition
``l / 4`` with ``reg_req_addr`` = ``{l % 4, r[5:0]}``. The partition answers
with ``reg_rsp_valid`` exactly 2 cycles after ``reg_req_valid``, for reads and
writes alike, and a write takes effect at the end of the cycle after
``reg_req_valid``. A lane's registers keep working while the lane is disabled. A write of
``LANE_CTRL`` takes effect in the lane's logic in the cycle after the write.

Event counters
~~~~~~~~~~~~~~

Each lane has a 10-bit counter for each event, which saturates at 1023. A
flush engine visits the 256 counters in pairs, in order of address: it reads
the two SRAM words in two cycles, then writes the two sums in the next two,
and clears each small counter when its sum is formed, at least two cycles
before the sum is written (an event after the clear counts in the fresh
count). A round takes 512 cycles when no configuration access intervenes. A
configuration access to the SRAM takes two cycles between pairs, so a round
never takes more than 768 cycles and no small counter saturates at one event
per cycle. A read returns the SRAM word, which includes every event flushed
before the read and none after it. A write replaces the SRAM word; events
flushed after the write are added to the written value, and events that were
still in the small counter at the write, or cleared from it but not yet
written, are added at its next visit.

Training trace
~~~~~~~~~~~~~~

Each change of a lane's ``trn_state`` makes a trace entry
``{timestamp[19:0], lane[3:0], trn_state[7:0]}``, where the timestamp is the
low 20 bits of a free-running cycle count at the change. The count is 0 in the
third cycle after ``core_rst_n`` rises at the pin. Every lane has one
pending entry. Pending entries are written round-robin into the trace SRAM at
the next write index, one a cycle, from the lowest lane after the last one
written; a cycle in which a configuration access uses the SRAM writes none. A
change in a lane whose entry is still pending replaces that entry and sets the
overflow bit. Entries reach the SRAM in the order in which the round-robin
takes them, so entries of different lanes can be out of timestamp order. A
read of ``TRACE[n]`` returns what the SRAM holds at the read: an entry written
in the same cycle as the read is the one written after it.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous at the top and each is
synchronized in its own domain. The crossing between the two domains needs
``core_clk`` to run more than three times as fast as ``cfg_clk``. A reset of one domain alone leaves the other
running.

* ``core_clk`` reset: every lane, the crossbar, the counters and the trace
  return to reset values (every ``ENABLE`` = 0, so all lanes are disabled).
  The SRAM contents are not cleared, so software writes every ``EVENT`` word
  it will read. A configuration access that is in the ``core_clk`` domain when
  its reset is asserted is answered with status 2 at once. One that arrives
  while the reset is asserted waits up to 15 ``cfg_clk`` cycles for it to end,
  and is then done as usual, or else answered with status 2. An access
  answered with status 2 may or may not have been done. The read data held for the ``cfg_clk`` side is not
  reset, so it never changes while the other side samples it.
* ``cfg_clk`` reset: the packet handler drops any partial packet and pending
  answer and holds ``cfg_in_ready`` at 0. An access already sent to the
  ``core_clk`` domain is completed there but not answered.

At power-up the registers hold any value. The outputs of a domain are
undefined until its reset has been asserted for 8 cycles of its clock, and
from then on they take the values given here. The core needs fewer cycles
(the synchronizer clears at once, and the reset tree to the lanes has three
register stages), so 8 leaves room for the tree to grow.

No port accepts a transfer while the logic behind it is in reset:
``cfg_in_ready`` is 0 during a ``cfg_clk`` reset, and the lanes are disabled
(requests ignored, nothing sent) during a ``core_clk`` reset.

Transmit lane
-------------

The transmit lane is specified cycle by cycle, because the testbench compares
every transmitted dword with the reference model in the cycle in which it is
presented. Each name below is a register of the lane, updated at the end of
the cycle, unless it is called a signal. Reset values are 0 unless given. All
of the lane's state returns to reset while ``core_rst_n`` is asserted or the
lane is disabled.

Write side
~~~~~~~~~~

A word on ``xbar_tx_word`` with ``xbar_tx_valid`` in cycle *a* is held in the
transmit input register in cycle *w* = *a* + 1 and written into the elastic
buffer at the end of *w*, unless the buffer is full (``fill`` = 64 in cycle
*w*), in which case it is dropped with ``TX_OVERFLOW``. Class bits are computed
from the word in cycle *w* and stored with it:

.. list-table::
   :header-rows: 1

   * - bit
     - set when the word is
   * - ``prim``
     - a primitive
   * - ``align``, ``anum[1:0]``
     - ALIGN(``anum``)
   * - ``skew``
     - an ALIGN or a NOTIFY (it counts for clock skew management)
   * - ``del``
     - deletable: in SAS mode an ALIGN or NOTIFY, in SATA mode an ALIGN
   * - ``tpos[1:0]``
     - its place in a triple primitive sequence: 0 when the word is not of
       the triple class, otherwise 1, or one more than the previous written
       word's ``tpos`` when that word had the same dword and a ``tpos`` of 1
       or 2
   * - ``pstart``
     - a packet start (crossbar bit 39)
   * - ``rejoin``
     - at 22.5 Gbaud, the first word written after a valid word without
       lock (below)

At 22.5 Gbaud the buffer keeps only whole packets, so that every packet sent
carries the four dwords of one received packet or is an inserted packet.
``pkt_words`` counts the words written of the packet that is open (0 when
none is). A word in the input register is written only when its lock bit is
set and it has ``pstart`` or ``pkt_words`` > 0, so words are discarded until a
packet start after a reset, an enable or a select change. When ``pkt_words``
reaches 4 the packet is complete and ``commit_cnt`` takes the value of
``wr_cnt``. An open packet is abandoned in a cycle in which the input register
holds a word with lock 0, a valid word with ``pstart``, or a valid word that
finds the buffer full (``fill`` + ``pkt_words`` = 64). Its words are then
written over: ``wr_cnt`` returns to ``commit_cnt`` and ``pkt_words`` becomes 0. A
word with ``pstart`` is always written at ``commit_cnt``. A word dropped on
overflow raises ``TX_OVERFLOW``, and the rest of its packet is discarded
because it has no packet start. Each of those later words that still finds
the buffer full raises ``TX_OVERFLOW`` too. So the far end sees a packet that was cut,
or that started before the lane could take it, as missing, never as part of
another packet.

A valid word with lock 0 at 22.5 Gbaud, such as the first word from a new
source after a select change, is not written, and from then on a word with
``pstart`` is taken only in a cycle with ``fill`` = 0. The first one taken
is written with ``rejoin`` set. If that packet is abandoned before it is
complete, the mark goes to the next word with ``pstart`` that is written,
which again needs ``fill`` = 0, so the mark always reaches the buffer on the
first whole packet that the lane keeps of the new source. The new source's
packets that start while the old source's dwords are still in the lane are
passed over.

With ``fill`` at 0 every dword of the old source has gone to the packer,
and only inserted dwords can stand ahead of the marked packet. If fewer
than 4 do, ``BELOW`` is set by the end of the cycle of the marked word's
packet start, and since the buffer holds no other packet, the next packet
start inserts a packet ahead of the marked word. Otherwise a packet
inserted after the old source's last dword is still being sent. Either way
the dword delivered just before the marked word is an inserted ALIGN, so
``since`` is 0 at the mark and starts again at the join, and the new
source's next skew packet comes within the interval. Rule 3 of "Decision"
also inserts at the mark whenever ``since`` is not 0, but after the wait a
select change never leaves it above 0 there. Without a new start of
``since``, it would go on counting from the old source's skew dwords, and
an insertion would be forced before the new source's skew packet arrived.

So the lane inserts packets for the change only while the buffer is short,
as ``BELOW`` does after a start-up, and never one on top of a fill that it
has not brought down. The marked packet joins with *E* of 0, and the
packets after it find the entries ahead as after a start-up, whatever *E*
was before the change. The price is the new source's data that arrives
while the old source's dwords drain. Keeping it would hold the fill above
the set point, because at this transmitter's rate nothing deletes it later.
The lane passes over about as many of the new source's dwords as the buffer
held at the change, plus the packet that the change cut, which at the set
point is two to four whole packets.

A source that loses lock (Receive lane, "Header lock at 128b/150b") clears
the lock bit only in cycles without a valid word, after the last dword of
its last whole packet. The write side abandons an open packet in such a
cycle, as above, but passes nothing over and marks nothing, because no
dword of another source follows: the source's next words come after it
regains header lock, at least seven packets later. Those lost words
only shorten the far end's interval as the lane counts it, and once the
buffer runs dry ``BELOW`` inserts packets, which start ``since`` again and
set the entries ahead as after a start-up.

``wr_cnt`` counts words written. ``fill`` in cycle *c* is the number of words
written before cycle *c* (at 22.5 Gbaud, the words of packets completed before
cycle *c*), less the words deleted before cycle *c* and less the
buffered dwords that the encoder took from the transmit queue before cycle
*c*. So ``fill`` counts the SRAM, the head window and the queue, all that
stands ahead of a new word in the lane, and the set point of 8 entries holds
the whole transmit path at 8 dwords. The loop reads four flags of the fill,
each a register computed from ``fill`` of the cycle before: ``ABOVE``
(``fill`` > 8), ``HIGH``, ``BELOW`` and ``NEAR_EMPTY`` (``fill`` <= 2). They
reset to 0, 0, 1 and 1. At 8b/10b ``BELOW`` is ``fill`` < 8 with
``head_wait`` < 15 after that cycle's decision, and ``HIGH`` is clear.

At 22.5 Gbaud the flags judge the entries ahead of a packet as it joins,
because between two commits the fill swings by the four words of the last
packet. ``ins_ahead`` counts the inserted dwords that are owed or still in
the transmit queue: it rises by 4 in a cycle that starts an inserted packet
and falls by one for each inserted dword that the packer takes. The two
flags are then:

.. list-table::
   :header-rows: 1

   * - flag
     - set at the end of cycle *c*
     - cleared at the end of cycle *c*
   * - ``BELOW``
     - ``fill`` + ``ins_ahead`` < 4 in *c*, or *c* deletes a whole packet
       with ``fill`` < 8 in *c*
     - *c* starts an inserted packet (this wins)
   * - ``HIGH``
     - *c* is a commit cycle, the cycle in which a packet's fourth dword is
       written, ``refill`` is clear and ``fill`` > 9 in *c*
     - *c* deletes a whole packet, or ``BELOW`` is set at the end of *c*,
       or ``fill`` < 6 in *c* (clearing wins), or *c* is a commit cycle with
       ``refill`` clear and ``fill`` <= 9 in *c*

Both flags keep their value in other cycles. So ``BELOW`` catches the low
point of the fill, just before a commit, whenever it falls under 4, and
holds until the lane has inserted one packet for it. Since ``ins_ahead``
counts that packet from its start, the next low point includes it and the
lane never inserts a second packet for the same shortfall. ``HIGH`` is
loaded with the packet's entries ahead (*E*, "Latency") above 9. ``refill``
is set by a whole-packet deletion and cleared at the end of a cycle in
which ``win_count`` + ``pend`` is 5, so after a deletion no commit loads
``HIGH`` until the window has refilled. A deletion needs four words in the
window, so its own cycle often has ``win_count`` + ``pend`` of 5, and there
the deletion's set wins over the clear. ``BELOW`` and ``HIGH`` never hold
together, and a deletion never takes the last packet in the buffer.

Head window
~~~~~~~~~~~

The window holds up to five words, ``h0`` (oldest) to ``h4``, and
``win_count`` says how many. ``fetch_cnt`` counts words read from the SRAM and
``pend`` says that a read was issued in the cycle before. In cycle *c* a read
of the word at ``fetch_cnt`` is issued when ``wr_cnt`` (``commit_cnt`` at
22.5 Gbaud) differs from ``fetch_cnt`` and ``win_count + pend`` < 5. The fifth place lets a
whole-packet deletion at 22.5 Gbaud find four words in the window. Its data arrive in the next cycle
and join the window at the end of that cycle, behind the words that stay. So a
word written in cycle *w* is in the window in cycle *w* + 3 at the earliest.

With the rev B rule, ``triple_open`` says that the last word to join the
window had a ``tpos`` of 1 or 2. It is loaded whenever a word joins and
resets to 0. Once the window is empty that word was also the last to leave
it, so the word behind it may continue its triple.

``head_wait`` counts the insertions made while ``h0`` waits. It is cleared
in a cycle that finds the window empty or whose decision pops a word, and
otherwise goes up by one with each insertion, to at most 15. At 22.5 Gbaud
it stays 0.

Interval state
~~~~~~~~~~~~~~

``since`` counts dwords delivered since the last delivered dword with
``skew`` set (saturating at 4095); a deletion leaves it alone. The interval
``LIMIT`` is 2,048 dwords in SAS mode and 256 in SATA mode.
``DUE`` = ``since`` >= ``LIMIT`` - 16, ``EXPIRE`` = ``since`` >= ``LIMIT`` - 1
and ``DEL_OK`` = ``since`` < ``LIMIT`` / 2 - 16, each exact in the cycle that
uses it. At 22.5 Gbaud ``DEL_OK`` also needs ``far``, which says that
``since`` counts from a skew dword of the far end: a delivered dword sets it
when it is a passed ``skew`` dword without the ``rejoin`` mark, and clears
it when it is an inserted dword or a passed dword with the mark. ``far``
resets to 1. The 22.5 Gbaud decision reads the flags only at packet starts, and
``since`` moves by four between two of them, so there ``DUE`` = ``since`` >=
``LIMIT`` - 8 and ``EXPIRE`` = ``since`` >= ``LIMIT`` - 4. The first packet start
with ``DUE`` then has ``since`` from ``LIMIT`` - 8 to ``LIMIT`` - 5, the next one
has ``EXPIRE``, and an insertion there starts with ``since`` at most
``LIMIT`` - 1, so its first dword is at most the ``LIMIT``-th dword of the
interval. ``rot`` is the number of the next inserted ALIGN in SAS mode.

Decision
~~~~~~~~

A decision is made in every cycle *c* in which the transmit queue (below)
holds at most two dwords at 8b/10b, or at most one at 22.5 Gbaud, where the
shorter queue saves latency. It delivers at most one dword to the queue, pops
words from the window, or both. An insertion delivers an inserted ALIGN and
pops nothing, a deletion pops and delivers nothing, and a pass delivers ``h0``
and pops it. The rules are taken in order, first match wins.

In SAS mode at 8b/10b (rates 0 to 3):

#. ``win_count`` = 0: insert ALIGN(``rot``).
#. ``BELOW``, or ``DUE`` with ``h0`` not ``skew``: insert ALIGN(``rot``),
   unless the rev B hold applies, in which case pass ``h0``.
#. ``ABOVE`` and ``h0.del`` and ``DEL_OK``: delete ``h0``.
#. Otherwise pass ``h0``.

Each insertion in SAS mode advances ``rot`` by one, modulo 4.

The rev B hold applies when the rev B rule is on, neither ``NEAR_EMPTY`` nor
``EXPIRE`` holds, and the next dword may continue a triple: ``h0.tpos`` is 2
or 3, or the window is empty and ``triple_open`` is set ("Head window").
At 8b/10b rule 1 inserts on an empty window before the hold is asked,
which never splits a triple there (below), so the second case applies at
22.5 Gbaud, where an empty window waits until the next word joins it,
whose own ``tpos`` is then read, or until ``NEAR_EMPTY`` rises.

In SATA mode (rates 0 to 3), with ``pair`` owing the second ALIGN of an
inserted pair:

#. ``pair``: insert ALIGN(0) and clear ``pair``.
#. ``win_count`` = 0: insert ALIGN(0) and set ``pair``.
#. ``BELOW``, or ``DUE`` with ``h0`` not ``align``: insert ALIGN(0) and set
   ``pair``.
#. ``ABOVE``, ``win_count`` >= 2, ``h0.align``, ``h1.align`` and ``DEL_OK``:
   delete ``h0`` and ``h1``.
#. Otherwise pass ``h0``.

Below the set point the lane inserts while the far end refills the buffer.
A far end at the line rate writes about one word for each delivered dword,
so every insertion raises the fill by one, and from ``h0`` alone the fill
reaches 8 within 7 insertions (8 in SATA mode, where they come in pairs).
Once ``h0`` has waited through 15 insertions, ``BELOW`` rests and ``h0`` is
passed, so the margin of 7 covers the uneven spacing of the far end's
words. A far end that stops, or stalls for that long, therefore leaves no
word behind. ``DUE`` cannot follow an insertion, since the inserted ALIGN
resets ``since``, so ``h0`` waits through at most 15 insertions in SAS mode
and 16 in SATA mode, where a pair begun at the 15th is finished.

This bounds every dword at 8b/10b, whether more words follow or not. Take a
dword written with *E* entries ahead (``fill`` in its write cycle). The
dwords that reach the line after the write and before it are those in the
queue (at most 3, the buffered ones among the *E*), the buffered dwords
ahead of it that are passed (at most *E*), at most 16 insertions for each of
these and for the dword itself, and at most 3 insertions on an empty window
while it is read from the SRAM (two, and one to finish a SATA pair). That
makes at most 3 + *E* + 16 (*E* + 1) + 3 = 17 *E* + 22 dwords, one request
each. The last dword of a source that stops with the buffer at its set
point (*E* = 8) is thus presented within 158 requests of its write, about
580 cycles at 12 Gbaud and 4,600 at 1.5 Gbaud. A source selected after that
starts its stream with none of the old one's dwords ahead of it.

At 22.5 Gbaud dwords go out in packets of four, and ``phase`` counts
delivered dwords modulo 4. Inserted packets are four ALIGN(``rot``) dwords, and
``rot`` advances once a packet; ``ins`` counts the dwords of an inserted
packet still owed.

#. ``ins`` > 0: insert ALIGN of the current packet.
#. ``phase`` > 0: pass ``h0`` if ``win_count`` > 0, else deliver nothing.
#. ``BELOW``: start an inserted packet, unless the rev B hold applies.
   Also start one when ``h0.rejoin`` is set and ``since`` > 0, without
   the hold. The mark is cleared when a packet starts, on
   ``h0`` or on the word that joins an empty window in that cycle.
#. ``DUE``, ``win_count`` > 0, ``h0`` not ``skew``, and ``EXPIRE`` or
   ``NEXT_PLAIN``: start an inserted packet, unless the rev B hold applies.
#. ``win_count`` = 0: deliver nothing.
#. ``HIGH``, ``win_count`` < 4, ``h0.pstart``, ``h0.del``, ``h0.rejoin``
   clear and ``DEL_OK``: deliver nothing. The deletion waits for the rest
   of the packet, which is already written, so the wait lasts at most
   three cycles.
#. ``HIGH``, ``win_count`` >= 4, ``h0.pstart`` and ``del`` set in ``h0`` to
   ``h3``, ``h0.rejoin`` clear, and ``DEL_OK``: delete ``h0`` to ``h3``. A
   packet with the mark is never deleted.
#. Otherwise pass ``h0``.

``NEXT_PLAIN`` holds when the window holds five words and ``h4``, the first
dword of the next packet, is not ``skew``. Like the other flags it is a
register, computed in the cycle before from the window's next contents.

Rule 4 inserts a packet for the interval only when no skew dword from the
far end can reach the line before the interval ends, judged by the first
dword of each packet. At ``DUE`` it inserts only when the next packet is
already in the window and plain, since passing ``h0``'s packet and that one
would take ``since`` past ``LIMIT`` - 1. At ``EXPIRE`` it inserts when
``h0`` is plain. An empty window waits, with or without ``DUE``, because its
next word may be the far end's skew packet, and with the fill at 6 or more
the words are already on their way. So a far end that keeps the SAS
interval and is not faster than this transmitter never causes an insertion
for the interval: its skew packet reaches ``h0`` with ``since`` at most 2,044
(with the interval's other 2,044 dwords passed since the last one), and is
passed. A skew dword that is not the first of its packet is not looked at,
so a far end whose skew packets start with another primitive can still
cause an insertion. At 8b/10b and in release 1.1 at 22.5 Gbaud, ``DUE``
inserts 16 dwords before the interval ends whenever ``h0`` is not a skew
dword. With the rev B rule on, an insertion at ``DUE`` that finds ``h0.tpos``
2 or 3 waits one packet, which ends the triple that it found. At the next
packet start ``EXPIRE`` holds and the insertion goes ahead, even inside a
second triple that starts in the packet passed, or when the skew dword of
the far end's packet at ``h0`` is not its first. Release 1.1 started to ask
at ``since`` 2,032 and so had two more packet starts to wait through.

Packets move the fill in steps of four, so at 22.5 Gbaud the entries ahead
of a joining packet (*E*, "Latency") are held in a band around the set
point, at 10 or less: an inserted packet starts after the fill and the owed
inserted dwords fall under 4 (``BELOW``), and a deletion needs *E* above 9
at the last commit (``HIGH``). Because ``BELOW`` counts an inserted packet
from its start, each shortfall gets exactly one packet, and the commits
after it find *E* four higher, up to 10. A
band from 8 to 11 would keep the fill above the set point, and a dword
behind an insertion would then wait about 38 cycles, more than the
latency limit of 36.

The rev B rule is the ECO; rev A has it off.

With the rules above and a far end that keeps its line rate, ``NEAR_EMPTY``
never holds when an insertion meets ``h0.tpos`` of 2 or 3, so the hold
always defers there in practice. At 8b/10b the first dword of a triple passes only with
``BELOW`` clear, and with such a far end ``head_wait`` does not reach 15, so
the fill was 8 or more two cycles before. Until the third dword reaches
``h0`` at most five buffered dwords leave (the queue's three, then the first
and second dwords of the triple), so ``NEAR_EMPTY`` reads a fill of 3 or
more. After a far end stops, the lane passes its last dwords at any fill,
and there ``NEAR_EMPTY`` with ``h0.tpos`` 2 or 3 lets an insertion through. At 22.5 Gbaud the window holds
only whole packets, and a packet start in ``h0`` means a fill of 4 or more.

At 8b/10b the window does not run empty between the dwords of a triple
while ``NEAR_EMPTY`` is clear, whatever the far end does, so rule 1 splits
no triple that the hold would keep. While the window has room, a word joins
it three cycles after its write, so an empty window leaves only the queue
and the words of the last two cycles in the fill. The first dword of a
triple is passed in one of two ways:

- With ``BELOW`` clear, the fill was 8 or more in the cycle before and is
  at least 6 in the cycle of the pass. At most two of those words are in
  the queue, so three or more stand behind the first dword. At most two of
  them were written in the last two cycles, so the second dword is in the
  window, and the third joins it by the next cycle, before the second can
  be passed.
- After ``h0`` has waited through 15 insertions, the queue holds inserted
  dwords only. If the window runs empty behind the first dword, the second
  was written no earlier than the cycle before the pass, and the fill that
  ``NEAR_EMPTY`` reads in the next decision is 2 or less, so an insertion
  there is the exception. A second dword that is passed under the hold was
  read with a fill of 3 or more, so the third had been written by then and
  joins the window before it can empty.

An empty window is common at a 22.5 Gbaud packet start, because a packet is
read from the SRAM only after its commit. Take a far end whose packet A ends
with the first two dwords of a triple and whose packet B begins with the
third. B's commit in cycle *c* finds *E* of 3 and sets ``BELOW``, and the
decisions of *c* and *c* + 1 pass A's last two dwords. At the packet start
in *c* + 2 B's words are still being read and the fill is 5, so the
insertion waits. B's first dword is passed when it joins the window, and
the packet is inserted at the packet start after B. Where the buffer runs
low, the hold passes packet after packet, an empty window at a packet start
waits while ``NEAR_EMPTY`` is clear, and rule 3 starts the inserted packet
once the fill is 2 or less. The rev B runs of the bench, whose far ends stop
only at the end of a run, fail any decision that asks for an insertion and
finds ``NEAR_EMPTY`` with ``h0.tpos`` 2 or 3, any insertion that the hold
should have deferred, and any triple on the line that an inserted packet
splits without ``NEAR_EMPTY`` or ``EXPIRE``.

SATA does not use 22.5 Gbaud, but a SATA lane can be forced to rate 4. It
then runs the 22.5 Gbaud rules above with the SATA interval (``LIMIT`` 256),
only ALIGNs deletable, and the rev B rule off, since the ECO applies in SAS
mode only.

Each delivered dword updates ``since``. ``TX_INSERT`` is raised for each
inserted dword and ``TX_DELETE`` for each deleted dword.

Fill bound
~~~~~~~~~~

With the far end at +100 ppm and this transmitter at -100 ppm, fill grows by
0.41 dwords in every 2,048. A deletion needs a deletable dword at the head
while ``DEL_OK`` holds, that is, less than half an interval after the last
delivered ``skew`` dword. The far end must therefore send at least one
deletable dword (a control packet of four at 22.5 Gbaud) in every
``LIMIT`` / 2 - 16 dwords: one in 1,008 in SAS mode. Then no deletion is ever
undone by a forced insertion, because the next deletable dword arrives before
``DUE``, and at least one dword is deleted in every 2,048 while ``ABOVE``
holds (``HIGH`` at 22.5 Gbaud, where a packet of four goes), more than twice
the 0.41 needed. At 22.5 Gbaud the first skew packet of the far end after
an inserted packet or a rejoin is passed (``far``, "Interval state"),
because the interval rests on it alone: a far end that keeps only the SAS
interval may send its next one 2,044 dwords later. With the density this
only delays the deletion to the far end's next deletable packet, at most
1,008 dwords on. In SATA mode the far end must send its
ALIGN pairs at most 112 dwords apart to supply deletions. A far end that
sends only the minimum that the standards ask for (one in 2,048 for SAS, a pair
in 256 for SATA) supplies no net deletion; the buffer then fills at the offset
rate and overflows after about 0.5 ms at 200 ppm, which ``TX_OVERFLOW``
counts. Below the set point the lane inserts until the fill is back at 8,
with up to 15 insertions for each passed dword (rule 2 of "Decision"), so a
slower far end (-5,000 ppm) is always matched.

Transmit queue and encoder
~~~~~~~~~~~~~~~~~~~~~~~~~~

Delivered dwords enter a queue of four. ``req`` is ``phy_tx_ready`` of the
cycle before.

At 8b/10b, in a cycle with ``req`` the head of the queue is popped, encoded
and presented in the next cycle (so a request in cycle *n* is answered in
*n* + 2). When the queue is empty the lane sends ALIGN(0) and raises
``TX_UNDERRUN``. Characters are encoded with the usual 8b/10b tables,
byte 0 first, with one running disparity carried over every character that
the lane sends; it starts negative. ``TX_DWORD`` is raised for each answered
request.

At 22.5 Gbaud the packer keeps a bit buffer of ``nb`` bits. In a cycle with
``req`` it presents the lowest 40 bits in the next cycle and removes them.
With fewer than 40 bits it presents 40 zero bits, keeps its bits and raises
``TX_UNDERRUN``. This happens only before the first packet is ready after a
reset, an enable or a rate change, as long as the PHY keeps the request rule
of "PHY transfers". In a cycle in which fewer than 56 bits stay after that
cycle's request (``nb`` < 56 without ``req``, ``nb`` < 96 with it) and the
queue is not empty, it pops one dword and
appends, behind the bits that stay, the dword's packet bits: at packet phase 0
the header then the dword (34 bits), at phase 3 the dword then 20 zero FEC
bits (52 bits), else the dword alone. The header is that of a control packet
when the phase 0 dword has ``ctl`` other than 0, else that of a data packet.
``TX_DWORD`` is raised for each dword packed.

Between deliveries the packer lives on its bits and the queued dword. At
22.5 Gbaud three decisions deliver nothing: a whole-packet deletion, an
empty window at a packet start, and the deletion wait (rules 5 to 7 of
"Decision"). Two of them in a row can already leave the packer short when
the PHY's requests bunch, so they must not follow a deletion while the
window is still refilling from it. After a deletion no commit loads
``HIGH`` until the window holds five words again with the one in flight
("Write side"), so a deletion, a packet passed while the window refills, a
wait and a second deletion never follow each other, and the pop rule above
covers every gap. The packer model checks this against every request
sequence of "PHY transfers" with a far end up to two dwords ahead of or
behind its rate (Elastic buffer models, section "Packer model").

Latency
~~~~~~~

The latency of a dword is the number of cycles from the cycle in which its
last bit arrives on ``phy_rx_data`` to the cycle in which its last bit is
presented on ``phy_tx_data``. The requirement is at most 36 cycles at
22.5 Gbaud with the buffer at its set point. This section states which
dwords that covers, under which far-end conditions, and a bound for every
dword. The plan derives the bound.

At 22.5 Gbaud, take a dword that is dword *k* (0 to 3) of a received packet
Q. Its entries ahead *E* are the lane's fill just before Q joins it, in the
cycle in which Q's fourth dword is written. The inserted packets that pass
it, *P*, are those with a dword not yet taken by the packer when Q joins
the fill, or whose first dword is delivered after that, and whose first
dword is delivered before the dword itself. A packet that started a few
cycles before Q's commit thus counts in *P*, since its later dwords stand
ahead of Q but are not in the fill. After a reset, an enable, a select
change, a rate change or a word without lock, the lane is in start-up until
the first packet joins the fill with *E* of 4 or more while ``BELOW`` is
clear and no inserted dword is owed or queued, because until then the
buffer has no set point. The dwords of that packet are the first after
start-up. The requirement covers every dword written after start-up with
*E* of at most 8.

The far-end conditions are those of the SAS standard and of "Fill bound":

.. list-table::
   :header-rows: 1

   * - far end against this transmitter
     - what the far end must send
   * - slower, or at the same rate (down to -100 ppm)
     - a packet that starts with an ALIGN or NOTIFY in every 2,048 of its
       dwords, at any offset (SAS clock skew management)
   * - faster (up to +100 ppm)
     - a deletable packet in every 1,008 dwords ("Fill bound")

A select change starts the lane's interval count again with the packet that
``BELOW`` inserts once the old source's dwords have drained, and a source
that loses lock leaves the lane as a start-up does ("Write side"), so the
conditions carry across both. Under these conditions every dword that the
requirement covers takes at most 36 cycles as long as no packet is inserted
for the interval, and none is while the far end's skew packets are passed
(rule 4 of "Decision"). The rules leave one case open, after a deletion
(below).

After start-up the entries ahead of a packet as it joins (its *E*) are held
at 10 or less. From commit to commit *E* varies over up to four neighbouring
values, set by the phase of the far end's packets against the PHY's
requests. ``BELOW``'s packet follows a commit with *E* under 4. That is 3
while the phase stays put, and can be lower when the phase moves, which the
one cycle of freedom on each side of "PHY transfers" allows. For example, a
far end at this transmitter's rate may send its words in their slot's cycle
while the PHY requests in the cycle after, until start-up ends, and then
the other way round. After commits with *E* of 4 the fill then falls to 3
between two commits, which sets ``BELOW``, and the next commit comes before
the packet start at which ``BELOW``'s packet could begin and finds *E* of 2.
A lower *E* only shortens a dword's wait. The commits after the insertion
find *E* four higher, up to 10.
``HIGH`` deletes a packet after a commit with *E* of 10. So even with a far
end at this transmitter's rate a commit can find *E* of 10 and load
``HIGH``, and a deletable skew packet that then reaches ``h0`` inside
``DEL_OK`` is deleted: the second packet of a pair, or one that comes less
than 1,008 dwords after the one before. *E* then falls by four, and
``BELOW`` inserts a packet once it falls under 4, which starts ``since``
again. A faster far end is brought back from 10 to 6 by a deletion in the
same way. The first skew packet after an inserted packet or a rejoin is
never deleted (``far``, "Interval state"), so a deletion always comes after
a skew packet of the far end that reached the line. Dwords with *E* above 8
are not counted, and every dword keeps its bound below.

A deletion leaves ``since`` alone, so after a skew packet is deleted
``since`` still counts from the one passed before it. After the second
packet of a pair this changes nothing, since the next pair starts at most
2,048 dwords after the first. Where the far end's next skew packet would
reach ``h0`` with ``since`` above 2,044, as with single skew packets that
come 500 to 1,000 dwords and then 2,044 dwords apart, a packet is inserted
ahead of it. That is ``BELOW``'s packet if a commit finds *E* under 4 first,
or else a packet for the interval (rule 4). With the far end at this
transmitter's rate *E* does not drift, and the rules do not bound how long
it stays at 4 or more after the deletion, so an insertion for the interval
inside the conditions is not excluded. It would pass dwords written with *E*
of 4 to 6, whose bound is then 36, 40 or 42 cycles. The bench shows
neither this case nor its absence. ``latency24g`` and ``joinfill24g``, whose
far ends keep the SAS interval, fail on *E* of 10 and on any forced
insertion, and pass in the sign-off runs of release 1.3.

Every dword at 22.5 Gbaud, inside the conditions or not and during
start-up too, takes at most

.. code-block:: text

   bits(E) = 150 * floor(E / 4) + (E mod 4 > 0 ? 32 * (E mod 4) + 20 : 0)
   L       = 106 + bits(E) + 150 * P + 2 + 32 * (k + 1)
   S       = ceil(L / 40)
   bound   = 6 + 2 * (3 - k) + 4 + ceil((S - 1) * 440 / 225)

cycles, as long as the far end's 40-bit words come no further apart than
the 22.5 Gbaud slots of "PHY transfers". The bound grows with *E* + 4 *P*:

.. list-table::
   :header-rows: 1

   * - *E* + 4 *P*
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 12
     - 16
   * - bound (worst *k*)
     - 30
     - 32
     - 34
     - 36
     - 36
     - 40
     - 42
     - 44
     - 52

Three cases lie outside the 36 cycles:

* A dword written with *E* of 9, or of 10 between the commit that sets
  ``HIGH`` and the deletion that follows, has a bound of 40 or 42 cycles
  and is not counted.
* A start-up dword follows the same bound with its own *E* and *P*, and
  the packets inserted while the buffer was empty pass it.
* A far end outside the conditions, such as one whose skew packets are
  more than 2,048 dwords apart, gets a forced insertion at ``DUE`` or
  ``EXPIRE``. A dword written with *E* of 8 that such a packet passes has a
  bound of 44 cycles. Inside the conditions a forced insertion can also
  follow a deletion, as above, and pass dwords with a bound of up to 42.

Apart from that case, inside the conditions only ``BELOW`` inserts a packet
after start-up, with the far end slower or after a deletion, and only ahead
of a packet that joined with *E* under 4 and the packets behind it that
joined before the insertion started, one or two at most. Their *E* + 4 *P*
stays at 8 or less, within the 36 cycles of the bound.