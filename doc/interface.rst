==================================
Noosa-EXP ports and registers
==================================

Noosa-EXP is seen from outside through eight link interfaces, one per slice,
a reference clock and reset, and the scan pins. Configuration travels in band
on the links as packets on tag 0x3FF. Inside the core, each slice meets the
top at its spine edge through the crossbar, allocator and configuration
interfaces. The design behind these ports is given in Noosa-EXP
specification.

Every link and spine signal is sampled and driven on the rising edge of
``core_clk``. "At edge k" means that the register loads at that edge, and a
signal "high during [k, k+1)" is driven by a register that loaded at edge k.


Top ports
=========

In the names below ``n`` is 0 to 7. Slice n's link ports are on its outer
edge. The north row holds slices 0 to 3 from west to east, and the south row
slices 4 to 7.

.. list-table:: Link ports, for each n
   :header-rows: 1
   :widths: 30 8 8 16 38

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``link<n>_rx_valid``
     - in
     - 1
     - ``core_clk``
     - a receive word is present
   * - ``link<n>_rx_data``
     - in
     - 64
     - ``core_clk``
     - receive word data
   * - ``link<n>_rx_ctrl``
     - in
     - 8
     - ``core_clk``
     - receive word control byte
   * - ``link<n>_rx_credit``
     - out
     - 1
     - ``core_clk``
     - one receive credit for tag ``link<n>_rx_credit_tag`` in this cycle
   * - ``link<n>_rx_credit_tag``
     - out
     - 10
     - ``core_clk``
     - tag of the credit
   * - ``link<n>_tx_valid``
     - out
     - 1
     - ``core_clk``
     - a transmit word is present
   * - ``link<n>_tx_data``
     - out
     - 64
     - ``core_clk``
     - transmit word data
   * - ``link<n>_tx_ctrl``
     - out
     - 8
     - ``core_clk``
     - transmit word control byte
   * - ``link<n>_tx_credit``
     - in
     - 1
     - ``core_clk``
     - one transmit credit (one packet) from the partner
   * - ``link<n>_up``
     - out
     - 1
     - ``core_clk``
     - slice n's link logic is out of reset
   * - ``link<n>_partner_up``
     - in
     - 1
     - ``core_clk``
     - the link partner is out of reset
   * - ``link<n>_clk``
     - out
     - 1
     - none
     - ``core_clk`` forwarded from slice n's tree at its outer edge

.. list-table:: Clock, reset and test ports (west edge)
   :header-rows: 1
   :widths: 30 8 8 16 38

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ref_clk``
     - in
     - 1
     - none
     - 100 MHz reference clock for the PLL and the reference domain
   * - ``rst_n``
     - in
     - 1
     - none
     - reset, active low, asserted asynchronously
   * - ``scan_clk``
     - in
     - 1
     - none
     - 100 MHz shift clock, used in mode ``shift`` only
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` and holds the PLL inputs fixed
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 selects the scan path of every scanned flop
   * - ``scan_in``
     - in
     - 18
     - ``scan_clk``
     - chain inputs, bits 2n and 2n+1 for slice n, 16 and 17 for the top
   * - ``scan_out``
     - out
     - 18
     - ``scan_clk``
     - chain outputs, numbered as ``scan_in``

The RTL has no supply ports. ``VDD`` and ``VSS`` come from bumps over the
core, and ``VDDPLL`` enters on the west edge (Noosa-EXP integration notes,
Supplies).


Slice ports
===========

The slice's link ports carry the top's names without the ``link<n>_`` prefix
and connect straight to them. Every port is on ``clk`` (``core_clk``) unless
stated.

.. list-table:: Outer edge
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rx_valid``
     - in
     - 1
     - a receive word is present
   * - ``rx_data``
     - in
     - 64
     - receive word data
   * - ``rx_ctrl``
     - in
     - 8
     - receive word control byte
   * - ``rx_credit``
     - out
     - 1
     - one receive credit, ``port_en`` AND a register
   * - ``rx_credit_tag``
     - out
     - 10
     - tag of the credit
   * - ``tx_valid``
     - out
     - 1
     - a transmit word is present, ``port_en`` AND a register
   * - ``tx_data``
     - out
     - 64
     - transmit word data
   * - ``tx_ctrl``
     - out
     - 8
     - transmit word control byte
   * - ``tx_credit``
     - in
     - 1
     - one transmit credit from the partner
   * - ``up``
     - out
     - 1
     - link logic out of reset, ``port_en`` AND a register
   * - ``partner_up``
     - in
     - 1
     - the partner is out of reset
   * - ``link_clk``
     - out
     - 1
     - forwarded ``clk``

.. list-table:: Spine edge
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``xo_valid``
     - out
     - 1
     - crossbar output word valid
   * - ``xo_data``
     - out
     - 72
     - crossbar output word, {control, data}
   * - ``xi_valid``
     - in
     - 1
     - crossbar input word valid
   * - ``xi_data``
     - in
     - 72
     - crossbar input word, {control, data}
   * - ``xi_src``
     - in
     - 3
     - source slice of the input word
   * - ``req_valid``
     - out
     - 1
     - one allocator request
   * - ``req_dest``
     - out
     - 3
     - destination of the request
   * - ``gnt_valid``
     - in
     - 1
     - one grant
   * - ``gnt_dest``
     - in
     - 3
     - destination of the grant
   * - ``crd_valid``
     - out
     - 1
     - one egress slot freed
   * - ``crd_src``
     - out
     - 3
     - source whose packet left that slot
   * - ``avail``
     - in
     - 8
     - ``avail[d]`` is 1 when output d has a slot for this slice
   * - ``cfg_up_valid``
     - out
     - 1
     - configuration request pending
   * - ``cfg_up_data``
     - out
     - 32
     - configuration request word
   * - ``cfg_up_ack``
     - in
     - 1
     - request taken, one-cycle pulse
   * - ``cfg_sel``
     - in
     - 1
     - register access to this slice
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - register address, shared by every slice
   * - ``cfg_wdata``
     - in
     - 16
     - write data, shared by every slice
   * - ``cfg_rdata``
     - out
     - 16
     - read data, registered
   * - ``cfg_rsp_valid``
     - in
     - 1
     - response for this slice's link, one-cycle pulse
   * - ``cfg_rsp_data``
     - in
     - 32
     - response word, shared by every slice

.. list-table:: Clock, reset and test
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - registered synchronous reset, active low
   * - ``port_en``
     - in
     - 1
     - asynchronous link gate, low while the core is in reset or quiesced
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs, tied low in the RTL and stitched by synthesis
   * - ``slice_id``
     - in
     - 3
     - slice number, tied at the top

The only logic between ``up``, ``rx_credit`` or ``tx_valid`` and its register
is one AND gate with ``port_en``. Each of these registers is cleared by
``rst_n``, and the register behind ``up`` loads 1 at every edge at which
``rst_n`` is sampled high.


Packets
=======

A packet is two words, word 0 then word 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Bits
   * - word 0 control
     - [7:6] kind (0 data, 1 end of connection (EOC), 2 and 3 malformed),
       [5:2] length (valid bytes minus one, 0 to 15), [1:0] tag[9:8]
   * - word 1 control
     - [7:0] tag[7:0]
   * - crossbar word
     - [71:64] control byte, [63:0] data

A packet leaves on the destination's transmit link with the control bytes and
data with which it arrived. An EOC packet is forwarded like data.


Link protocol
=============

Receive direction
-----------------

The partner drives ``rx_valid``, ``rx_data`` and ``rx_ctrl``. The two words of
a packet may come in consecutive or in separate cycles. The ingress frames by
count, so the first word accepted after its count is cleared is word 0.

The partner may send a packet on a tag only while it holds a credit for that
tag, and each packet uses one credit. The slice issues credits as one-cycle
pulses of ``rx_credit`` with ``rx_credit_tag``, at most one per cycle. The
slice does not check that a packet had a credit, and a partner that sends
without one breaks the protocol.

When word 1 of a packet has been accepted, the ingress handles the packet as
follows, in this order.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Packet
     - Outcome
   * - tag 0x3FF with kind other than 0
     - dropped, ``BAD`` incremented, configuration credit issued again
   * - kind 2 or 3 on any other tag
     - dropped, ``BAD`` incremented. If the tag is OPEN and its issued count
       is not 0, the credit is issued again.
   * - tag 0x3FF, kind 0, request register empty
     - taken as a configuration request
   * - tag 0x3FF, kind 0, request register full
     - dropped without a count other than ``RX``
   * - tag of an OPEN connection whose issued count is not 0, kind 0 or 1
     - queued for the connection's destination
   * - any other tag (CLOSED, OPENING or CLOSING, OPEN with no credit
       issued, or not in the table)
     - dropped, ``UNKNOWN`` incremented

Every packet counted here also increments ``RX``. A configuration packet can
find the request register full only if the partner sent it without a credit.
No credit is issued for it, and the configuration credit returns as usual
after the response to the request being served. An EOC on an OPEN
connection is queued, sets the connection to CLOSING and cancels its unspent
credits. Packets on its tag after the EOC are dropped as unknown.

A packet whose word 1 is driven during [k, k+1) is written into the memories
at edge k+3, or k+4 when a read of the same pair takes place in that cycle,
and ``FREE`` counts it from k+3.

Credits are issued only while ``up`` and ``partner_up`` are high. The
configuration credit (tag 0x3FF) has priority. It is issued once after
``partner_up`` rises, or, while a configuration request of this link is
outstanding (in the request register, being served, or its response waiting in
the egress), once its response has been sent. It is issued again each time
this slice has sent word 1 of a configuration response, and again when a
configuration packet is dropped as malformed, so each link has at most one
configuration packet in flight. After a malformed configuration packet whose
word 1 is driven during [k, k+1), the configuration credit is driven during
[k+4, k+5). The ingress registers word 1 at k+1 and the drop at k+2, the queue
manager takes the credit back at k+3, and the credit register loads it at k+4,
since the configuration credit has priority over every other credit. The first
credit of a newly opened connection comes at the earliest two cycles after
word 1 of its OK response has been driven on the transmit link, or two cycles
after its tail buffer is written when the response left first. Connection
credits are issued for OPEN connections by the rules in Noosa-EXP
specification, Connections, credits and lending.

Transmit direction
------------------

The slice sends a packet as two words in consecutive cycles with ``tx_valid``
high, and only while it holds a transmit credit. Each ``tx_credit`` pulse adds
one credit, and each packet uses one. The slice counts its transmit credits
in 8 bits, so the partner must never hold more than 255 transmit credits for
it. Packets are sent in the order in which they entered the egress buffer. A
pending configuration response is sent ahead of buffered packets. With
``cfg_rsp_valid`` high during [r, r+1), a buffered packet whose word 0 is
driven during [r+1, r+2) or earlier goes first, and every later one waits
behind the response.

Status and reset rules
----------------------

``up`` low means that the slice's link logic is in reset. While ``up`` is low
the partner clears its credit state for both directions, counts every tag as
closed and clears its discard state. ``rx_credit`` is low throughout, so no
credit of the old session reaches the partner later. After ``up`` rises the
partner returns its full transmit credit count as ``tx_credit`` pulses and
waits for receive credits.

Let E be the first edge at which the slice samples ``partner_up`` low (or
``rst_n`` low). From E on, until ``partner_up`` is sampled high again:

* the ingress ignores every word that the partner drove while ``partner_up``
  was low and clears its word count, so a partial packet is discarded,
* the queue manager sets every issued count to 0 at each edge from E+1, and
  issues credits again from the cycle after it samples ``partner_up`` high,
* the egress loads no word at E or later and clears its credit count and its
  word count, and a packet whose word 1 was not loaded before E is sent again
  whole later,
* queued packets, egress packets, the pending configuration response and open
  connections survive.

The ingress and the queue manager act on a registered copy of ``partner_up``,
and the egress and the receive credit register on the port itself. No credit
is driven on ``rx_credit`` in the cycle after E, however short the low time.
A credit or a word loaded at E-1 is driven in the cycle before E, while
``partner_up`` is already low. Such a word counts as sent, and a packet whose
word 1 it is is not sent again.

The partner must keep the following rules.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Partner rule
   * - ``up`` falls
     - Discard a partial received packet, clear the credit state of both
       directions, count every tag as closed and clear the discard state.
   * - partner sends an EOC on tag T, or receives a refusal (status 1) of its
       open of T
     - Discard every credit for T until the OK response to a new open of T.
   * - credits, responses and packets arrive
     - Handle them in the cycle order in which the slice drives them. The first
       credit of a newly opened tag follows its OK response.
   * - partner drives ``partner_up`` low
     - ``partner_up`` may be low for a single cycle. Discard any credit or
       word that the slice drives while ``partner_up`` is low, and drive no
       ``tx_credit`` while it is low. A credit that the slice drives while
       ``partner_up`` is high counts as usual. Every packet that
       the slice has not taken whole (word 1 driven while ``partner_up`` was
       high) is discarded by the slice, and its credit is cancelled. Send
       such packets again, in order, with new credits.
   * - partner comes out of its own reset
     - Read back every ``CONN`` register of the slice before opening or
       closing a tag. Treat an entry that is OPEN as an open tag of the
       partner's own, and an entry that is CLOSING as a tag that the partner
       is closing. A configuration response that arrives before the first
       configuration credit answers a request sent before the reset.
   * - transmit credits
     - Never hold more than 255 transmit credits for the slice.

After a core reset ``port_en`` rises at edge E, ``rst_n`` rises one cycle
later, and ``up`` rises at the first edge at which the slice samples ``rst_n``
high. From that edge on the slice counts ``tx_credit`` pulses, and accepts
receive words once ``partner_up`` is high. The first receive credit is the
configuration credit.


Spine interfaces
================

Allocator and crossbar
----------------------

The scheduler raises ``req_valid`` for one cycle with ``req_dest``, never in
two consecutive cycles, and only for a destination d with ``avail[d]`` = 1 and
fewer than 3 of its own requests outstanding. The allocator grants outputs
with ``gnt_valid`` and ``gnt_dest`` for one cycle. A source or an output is
never granted in two consecutive cycles. The table below gives the timing
of one packet without contention.

.. list-table:: Request, grant and read
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register loaded
   * - R
     - source slice ``req_valid``, ``req_dest``
   * - R+1
     - allocator input, ``pending[s][d]`` incremented (at most 3)
   * - G = R+2
     - allocator grant, ``gnt_valid``, ``gnt_dest`` high during [G, G+1),
       ``occ[d][s]`` incremented
   * - G+1
     - source slice grant register, FIFO of ``gnt_dest`` popped
   * - G+2
     - SRAM address of the head buffer (cycle 0 of the read)
   * - G+3
     - read register
   * - G+4
     - output register, word 0, ``xo_valid`` high during [G+4, G+6)
   * - G+5
     - output register, word 1; destination multiplexer, word 0
   * - G+6
     - destination multiplexer, word 1; destination input register, word 0
   * - G+7
     - destination input register, word 1; egress buffer, word 0
   * - G+8
     - egress buffer, word 1

The allocator holds the select of destination d's multiplexer, with a valid
bit, during [G+4, G+6). ``xi_valid``, ``xi_data`` and ``xi_src`` of slice d
are the multiplexer register, high during [G+5, G+7). ``xi_valid`` is set
only when the select is valid and the selected source's ``xo_valid`` is high.
``xo_valid`` is high only for granted packets.

Request to slice grant register is 3 cycles (limit 4), and payload read to
egress buffer is 5 cycles (limit 7).

``avail[d]`` to source s is a register, 1 when ``occ[d][s]`` = 0 or
``shared_used[d]`` < 8. A grant at G reaches ``occ`` and ``avail`` at G+1, so
``avail`` trails the grants by one cycle. When the egress has sent
word 1 of a packet it raises ``crd_valid`` with ``crd_src`` for one cycle.
The allocator registers the credit and then decrements ``occ[d][src]``.

Configuration access
--------------------

The slice holds ``cfg_up_valid`` high with ``cfg_up_data`` until
``cfg_up_ack`` pulses. The configuration unit serves one request at a time,
round robin over the slices. A configuration packet whose word 1 is driven
on the receive link during [k, k+1) raises ``cfg_up_valid`` at edge k+2. If
the configuration unit is idle and no other slice has a request pending, it
pulses ``cfg_up_ack`` at k+3, and C below is k+5.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register loaded
   * - C
     - configuration unit ``cfg_sel``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``,
       high during [C, C+1)
   * - C+1
     - the slice writes its register, or loads ``cfg_rdata`` for a read
   * - C+2
     - configuration unit samples ``cfg_rdata``

After a connection write (target 0 to 7, address below 0x20) written at edge
C+1, the configuration unit reads the target's ``STATUS`` in the same way,
with ``cfg_sel`` loaded at C+4, to set the response status. It then
pulses ``cfg_rsp_valid`` for one cycle with ``cfg_rsp_data`` to the
originating slice, which holds one response and sends it as a packet.


Configuration
=============

Request and response words
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - Request word
     - Response word
   * - [31:30]
     - op: 1 write, 2 read, 0 and 3 invalid
     - op of the request
   * - [29:28]
     - zero
     - status: 0 OK, 1 refused, 2 bad request
   * - [27:24]
     - target: 0 to 7 slice, 8 top
     - target of the request
   * - [23:16]
     - register address
     - address of the request
   * - [15:0]
     - write data
     - read data for a read, written data for a write

A request with op 0 or 3, or a target above 8, makes no access and gets status
2, and its response [15:0] is not checked. A connection write (target 0 to 7,
address below 0x20) whose target is not the originating slice gets status 1
and changes nothing. The rule does not apply to the top's registers, whose
addresses are also below 0x20.

Configuration packets
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Request packet (partner to slice)
     - Response packet (slice to partner)
   * - word 0 control
     - kind 0, any length, tag[9:8] = 3
     - 0x1F (kind 0, length 7, tag[9:8] = 3)
   * - word 0 data
     - [31:0] request word, [63:32] ignored
     - {32'b0, response word}
   * - word 1 control
     - 0xFF
     - 0xFF
   * - word 1 data
     - ignored
     - 0

A response uses one transmit credit. A write to the top's ``SOFT_RESET`` has
no response.

Slice registers
---------------

Registers are 16 bits. An unmapped address reads 0 and ignores writes. A
write of any value to a counter (0x20 to 0x23) clears it. From release 1.1,
``BAD`` and ``UNKNOWN`` stop at 0xFFFF and hold that value until a write
clears them, whereas release 1.0 wraps them at 16 bits. ``RX`` and ``TX``
wrap at 16 bits in both releases.

A packet whose word 1 is driven on the receive link during [k, k+1) is
counted in ``BAD``, ``UNKNOWN`` and ``RX`` at edge k+3, and a counter write
with ``cfg_sel`` high during [C, C+1) clears the counter at edge C+1
(Configuration access). When a clearing write and an increment of the same
counter fall on one edge, the counter is left at 0 and the event is not
counted. This holds for the saturating and the wrapping counters alike. A
write with ``cfg_sel`` high during [k+2, k+3) therefore loses the count of
that packet. With the configuration unit idle, a counter write request whose
word 1 is driven during [j, j+1) meets the count of the packet whose word 1
is driven during [j+3, j+4). A packet whose word 1 the slice drives on the
transmit link during [m, m+1) is counted in ``TX`` at edge m+1, responses
included, so the same request meets the ``TX`` count of the packet whose
word 1 is driven on the transmit link during [j+5, j+6).

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00 + i
     - ``CONN[i]``
     - R/W
     - 0
     - write: [15] open, [14:13] ignored, [12:10] destination, [9:0] tag.
       Read: [15] OPENING or OPEN, [14] CLOSING, [12:10] destination, [9:0]
       tag, [13] zero. Mapped for i < ``CONNECTIONS``. A CLOSED entry reads
       the tag and destination of its last open, and 0 after a core reset.
   * - 0x20
     - ``BAD``
     - R/clear
     - 0
     - malformed packets dropped
   * - 0x21
     - ``UNKNOWN``
     - R/clear
     - 0
     - packets dropped on a tag that is not OPEN or has no credit issued
   * - 0x22
     - ``RX``
     - R/clear
     - 0
     - complete packets received on the link
   * - 0x23
     - ``TX``
     - R/clear
     - 0
     - packets sent on the link, responses included
   * - 0x24
     - ``FREE``
     - R
     - 512
     - [9:0] free packet buffers, [15:10] zero
   * - 0x25
     - ``STATUS``
     - R
     - 0
     - [0] last connection write refused, [6:4] ``slice_id``, other bits zero

A write with [15] = 1 to ``CONN[i]`` opens entry i (state OPENING) with the
given tag and destination, and clears ``STATUS[0]``. The write is refused, and
sets ``STATUS[0]``, when entry i is not CLOSED, when the tag is 0x3FF, when
another entry that is not CLOSED uses the tag, or within about two cycles of
the previous accepted open, while its tail buffer is being allocated. A write
with [15] = 0, and a write to an address from ``CONNECTIONS`` to 0x1F,
changes nothing and clears ``STATUS[0]``, since only an EOC closes a
connection. The entry becomes OPEN once this slice's egress has sent word 1
of the response to the open and the entry's tail buffer has been written,
whichever comes last, and it receives credits only from then on.

Top registers (target 8)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``PLL_CTRL``
     - R/W
     - 0x0009
     - [5:0] ``DIV``, [9:6] ``TRIM``, [10] ``BYPASS``. [15:11] read 0, and
       writes to them are ignored. A write waits
       while ``STATUS[1]`` is 1, then starts the handshake to the reference
       domain and is answered at once. A read returns a core-side copy,
       loaded from the reference-domain registers in every cycle in which
       no handshake is busy.
   * - 0x01
     - ``SOFT_RESET``
     - W
     - none
     - a write of any value starts a soft reset, with no response. Reads
       0.
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - [0] ``LOCK`` synchronized into ``core_clk``, [1] ``PLL_CTRL``
       handshake busy
   * - 0x03
     - ``SCRATCH``
     - R/W
     - 0
     - any value, cleared by every core reset

The other top addresses read 0, and a write to them or to ``STATUS`` changes
nothing and gets status 0. Since the copy of ``PLL_CTRL`` is reset with the
core, it reads 0x0009 for one cycle after a core reset and then shows the
reference-domain registers again.

A change of ``DIV`` or ``BYPASS`` makes the PLL lose lock, which resets the
core (see Reset of each domain alone). A change of ``TRIM`` alone keeps the
lock. In mode ``func`` the PLL inputs ``DIV``, ``TRIM``
and ``BYPASS`` are driven from the reference-domain registers, so they carry
the value that ``PLL_CTRL`` reads whenever no handshake is busy. In mode
``shift`` the PLL inputs are held at ``BYPASS`` = 1, ``DIV`` = 9 and
``TRIM`` = 0 whatever ``PLL_CTRL`` holds.


Reset of each domain alone
==========================

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Cause
     - What you see at the ports
     - State afterwards
   * - ``rst_n`` low
     - every ``link<n>_up``, ``link<n>_rx_credit`` and ``link<n>_tx_valid``
       falls at once, without a clock
     - reference domain reset (``PLL_CTRL`` 0x0009), core reset as below
   * - soft reset
     - every ``link<n>_up``, ``link<n>_rx_credit`` and ``link<n>_tx_valid``
       falls at the core edge after ``link_quiesce`` is set, at least 4 core
       cycles before the core reset, which lasts 4 reference cycles
     - core reset, reference domain and PLL lock unchanged
   * - loss of lock
     - the same three outputs fall at once, without a clock
     - core held in reset until ``LOCK`` rises, reference domain unchanged
   * - partner reset (``partner_up`` low)
     - receive credits cancelled, ``tx_valid`` low, partial packets dropped,
       as in Link protocol, Status and reset rules
     - connections, queues, egress packets and a pending response kept

A core reset closes every connection, empties every queue and egress buffer,
sets ``FREE`` to 512, clears the counters, ``STATUS[0]`` and the top's
``SCRATCH``, and resets the allocator and the configuration unit. A configuration request or response in
flight is lost. In mode ``shift`` only ``rst_n`` resets either domain.

The testbench checks each reset alone in mid-traffic, and an access in the
first cycle after each reset ends.


Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests that meet
     - Outcome
   * - two sources request one output in one cycle
     - The output grants one source by round robin, and the other in a later
       cycle. The order between them is free, and both are served.
   * - one source is chosen by two outputs in one cycle
     - The source accepts one output by round robin, and the other output
       stays pending. The order is free.
   * - enqueue and dequeue on one queue in one cycle
     - Both take place. The enqueue writes the tail buffer and the dequeue
       reads the head buffer, which differ because a packet is requested only
       after its enqueue write. ``head`` and ``tail`` are separate registers.
   * - a read and a write on one SRAM pair in one cycle
     - The read goes ahead, and the write of all three memories goes one cycle
       later, to the same tail buffer.
   * - a grant and a slot credit on one ``occ[d][s]`` in one cycle
     - Both apply, so the count is unchanged, and ``avail`` is computed from
       the result.
   * - a credit issued in the same cycle as an EOC arrives on the tag
     - The EOC sets ``issued`` to 0 after the credit, so the credit is not
       counted, and the partner discards it under its EOC rule.
   * - a dropped packet's credit and a new credit on one connection
     - ``issued`` takes both changes, and at most one credit is issued in the
       cycle.
   * - an open write while packets of another connection flow
     - The other connection is not affected. The new connection gets credits
       only once it is OPEN.
   * - a connection write for an entry that is still CLOSING
     - Refused (status 1), and the entry closes normally when its EOC leaves.
       An open of another entry with the closing entry's tag is refused too.
   * - a connection write from another slice's link
     - Refused (status 1) without an access to the target.
   * - an open write while the tail buffer of the previous accepted open is
       being allocated
     - Refused (status 1). Accesses of the configuration unit are about ten
       cycles apart, so this happens only when the tail allocation has to
       wait for a free buffer.
   * - the response to an open leaves before the entry's tail buffer is
       written
     - The queue manager keeps a record of the response, and the entry
       becomes OPEN one edge after the tail write. No credit is issued for
       it before then.
   * - configuration requests from two slices in one cycle
     - Served one after the other, round robin. The order is free, and each
       request waits with ``cfg_up_valid`` high until its ``cfg_up_ack``.
   * - a ``SCRATCH`` write and a ``SCRATCH`` read in flight
     - Served in the order the configuration unit takes them. A read returns
       the value of the last write served before it.
   * - a ``PLL_CTRL`` write while a previous handshake is busy
     - The configuration unit waits until ``STATUS[1]`` is 0, then starts the
       new handshake and sends the response. Requests from other slices wait
       meanwhile.
   * - ``partner_up`` falls while a packet is half received or half sent
     - The partial received packet is dropped. The partial sent packet stays
       in the egress and is sent again whole after ``partner_up`` rises. A
       packet whose word 1 was loaded before the first edge that samples
       ``partner_up`` low counts as sent.
   * - ``tx_credit`` in the first cycle with ``up`` high
     - Counted.
   * - ``tx_credit`` in the first cycle with ``partner_up`` high again
     - Counted.

Points that this document leaves open are listed in Noosa-EXP design review,
Points open in the specification.
