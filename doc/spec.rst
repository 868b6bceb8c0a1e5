=========================
Noosa-EXP specification
=========================

Noosa-EXP is the packet switch core of a SAS 24G storage expander, built in
ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Eight identical
port slices each serve a pair of 24G phys through one credit-based link in
each direction, and exchange 128-bit packets through a central 8x8 crossbar.
An expander chip carries three such cores for 48 phys.

The core is built at two levels. The slice (module ``noosa_slice``) is
hardened once and placed eight times as ``u_slice0`` to ``u_slice7``. The top
(module ``noosa_top``) holds the crossbar, the allocator, the configuration
unit, the clocking and reset logic and the PLL. Ports, link protocol, register
maps and the outcome of concurrent requests are given in Noosa-EXP ports and
registers.

Every size, delay and power figure in this document is a planned estimate
until a run measures it. A measured figure names the run that made it.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 40

   * - Level
     - Cells (synthesized, run 011)
     - Macros
     - Die
   * - slice
     - 22,206 at 32 connections (planned 24,000 at 16)
     - 4 ``fakeram_256x64``, 2 ``fakeram7_256x32``
     - 121.122 x 133.650 um, frozen (section Frozen slice outline)
   * - top (own logic)
     - 10,254 (planned 16,000)
     - 8 slices, 1 PLL
     - 574.938 x 308.610 um

The cell counts are those of synthesis in run 011-release-bench, without the
macros. Neither level was padded or trimmed to meet its plan.

The slice's 22,206 cells hold 5,823 registers, which the scan step swaps for
their scan twins. The egress slots account for 2,352 of them and do not
depend on the connection count, and each connection adds about 345 cells,
mostly in the queue manager's head, tail and credit state and in the
scheduler's round robin (both from run 001-slice-synth). Even at 32
connections, the end of the range, the slice stays 7% under the planned
24,000, so ``CONNECTIONS`` is 32.

The top's 10,254 cells hold 1,729 registers. The 16,000 of the plan were an
allowance for the crossbar, the allocator, the configuration unit and the
clocking, with room for bus repeaters. Synthesis maps the crossbar's eight
72-bit 8:1 multiplexers onto wide AND-OR cells (the netlist holds 1,522
``AO32x1`` and 1,371 ``AO332x1``), and the repeaters, port buffers, clock
tree and hold buffers are added by layout, not by synthesis. The routed top
of run 011 places 25,073 cells.

The whole core synthesizes to 8 x 22,206 + 10,254 = 187,902 cells, with 48
SRAM macros and one PLL. Layout adds repair, clock tree and hold buffers to
both levels, so the routed core of run 011 places 246,945 cells (27,734 in
each slice and 25,073 at the top, without taps, fill and macros), against
the plan's 208,000.

.. list-table:: Slice units
   :header-rows: 1
   :widths: 16 16 68

   * - Unit
     - Instance
     - Function
   * - ingress
     - ``u_ingress``
     - Registers link words at the outer edge, frames them two to a packet,
       checks the control bytes, looks up the connection tag, diverts
       configuration packets to the top, and drops and counts bad and
       unknown packets.
   * - queue manager
     - ``u_qm``
     - Keeps one linked-list queue per connection in a shared packet memory,
       the free list, and the receive credits.
   * - scheduler
     - ``u_sched``
     - Picks connections round robin for allocator requests, and on each
       grant reads the packet and sends it on the crossbar.
   * - egress
     - ``u_egress``
     - Holds 16 packet slots in flops, sends packets and configuration
       responses on the transmit link, and returns freed slots to the
       allocator.

.. list-table:: Top units
   :header-rows: 1
   :widths: 16 16 68

   * - Unit
     - Instance
     - Function
   * - crossbar
     - ``u_xbar``
     - One 72-bit bus per source along the spine, and one 8:1 multiplexer
       and output register per destination at its own spine position.
   * - allocator
     - ``u_alloc``
     - Counts pending requests per source and destination, grants outputs
       under the slot reservation rule, drives the crossbar selects and the
       slot availability, and takes slot credits back.
   * - configuration
     - ``u_cfg``
     - Serves configuration requests from the slices, reads and writes slice
       and top registers, and returns a response to the originating slice.
   * - clocking and reset
     - ``u_clkrst``
     - Test clock multiplexers, reset synchronizers, the reset controller,
       the PLL control registers and the lock synchronizer.
   * - PLL
     - ``u_pll``
     - Black box ``noosa_pll``, 40 x 48 um, 100 MHz in and 900 MHz out.

Each slice has one crossbar connection point and one shared packet memory
that is divided logically per queue, the structure that Virtual Channels
Hardware Support in Switches in Relation to NoC Costs, Functions and Features
(section Variants of considered structures) finds cheapest in hardware. Every
open connection holds at least two buffers.

``CONNECTIONS`` sets the number of connection table entries, between 8 and
32. It was set once, at trial synthesis, to the value that brings the slice
nearest 24,000 cells, which is 32, and the RTL's default is 32. The slice is
placed without a parameter override. ``HELD_MAX`` (default 24) limits the
buffers that one connection can hold.


Packet format
=============

A packet is two 64-bit words, word 0 then word 1, each with an 8-bit control
byte. Both control bytes can be rebuilt from the packet's link entry, so the
payload banks store data only.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Byte
     - Bits
   * - word 0 control
     - [7:6] kind (0 data, 1 end of connection (EOC), 2 and 3 malformed),
       [5:2] length (valid bytes minus one), [1:0] tag[9:8]
   * - word 1 control
     - [7:0] tag[7:0]

The connection tag is 10 bits. Tag 0x3FF is the configuration tag, and a
configuration packet must have kind 0. On the crossbar a word is 72 bits,
with the control byte in [71:64] and the data in [63:0].


Throughput
==========

Each slice takes in one packet every two cycles and sends one every two
cycles. At 900 MHz that is 128 bits / 2 cycles x 0.9 GHz = 57.6 Gb/s in each
direction. A SAS 24G phy carries 22.5 Gbaud with 128b/150b encoding, that is
19.2 Gb/s, so the pair of phys needs 38.4 Gb/s, two thirds of the slice's
rate.

In packets per 1000 cycles, full rate is 500 and line rate is
500 x 38.4 / 57.6 = 333. The testbench's ``workload`` run reports the least
rate over slices and directions in steady state, and its goal is 500.


Clocks, modes and resets
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 26 12 48

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - PLL pin ``u_pll/CLK_OUT``
     - 1.111 ns
     - every slice register and SRAM, and the top's datapath
   * - ``ref_clk``
     - pin ``ref_clk``
     - 10 ns
     - PLL control registers and reset controller, asynchronous to
       ``core_clk``
   * - ``scan_clk``
     - pin ``scan_clk``
     - 10 ns
     - every scanned register, in mode ``shift`` only

Setup uncertainty is 35 ps, which includes PLL jitter, and hold uncertainty
is 10 ps, on every clock.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
   * - ``func``
     - 0
     - 0
     - ``core_clk`` from the PLL, ``ref_clk`` from its pin
   * - ``shift``
     - 1
     - 1
     - both clock multiplexers select ``scan_clk``, and the PLL inputs are
       held at ``BYPASS`` = 1, ``DIV`` = 9, ``TRIM`` = 0

Reset structure
---------------

The pin ``rst_n`` is asserted asynchronously and released through a
synchronizer in each domain. The reference domain is reset by ``rst_n`` alone.

The core reset synchronizer is asserted asynchronously when any of the
following holds, and is released through two ``core_clk`` flops:

* ``rst_n`` is low,
* ``test_mode`` is 0 and ``LOCK`` is low,
* ``test_mode`` is 0 and the reset controller asserts ``soft_reset_active``.

Its output ``core_rst_async_n`` is registered once more to give
``core_rst_reg_n``, which is the slices' ``rst_n`` and the synchronous reset
of every core-domain register in the top. Every register outside the
synchronizers has a synchronous active-low reset (or none, for pure data), so
every one of them can be a mux-scan flop.

Each slice also receives ``port_en`` = ``core_rst_async_n`` AND NOT
``link_quiesce``. It gates the link handshake outputs (``up``, ``rx_credit``,
``tx_valid``) with a single AND gate each, so that no link port accepts or
sends while the logic behind it is in reset, even while ``core_clk`` is
stopped. ``port_en`` rises one cycle before ``rst_n``, while the gated
registers still hold their reset value of 0, so no handshake of the first
cycle after reset is masked.

A soft reset first sets ``link_quiesce``, a ``core_clk`` register, which drops
``port_en`` synchronously. After ``QUIESCE_CYCLES`` = 4 core cycles the
request goes to the reference domain, whose reset controller asserts
``soft_reset_active`` for ``SOFT_RESET_REF_CYCLES`` = 4 reference cycles. The
link partner therefore sees ``up`` fall at a clock edge, before any register
behind the link is cleared.

The request reaches ``soft_reset_active`` through two reference flops and
the edge detector, which takes more than two reference periods and at most
three. The next core edge loads ``core_rst_reg_n`` low and the one after it
applies the synchronous reset. The first register behind the link
(``rx_credit_tag``, which ``port_en`` does not gate) is therefore cleared at
least

   QUIESCE_CYCLES + 2 + floor(2 x T_ref / T_core)

core cycles after ``up`` falls. With the 10 ns reference clock that is 24
cycles. A testbench that runs the reference clock at about the core period
(1.112 ns against 1.111 ns in simulation) must see at least 8.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Cause
     - Reference domain
     - Core domain
     - Link ports
   * - pin ``rst_n`` low
     - PLL controls return to ``DIV`` = 9, ``TRIM`` = 0, ``BYPASS`` = 0, and
       the reset controller goes idle
     - held in reset while ``rst_n`` is low, released through the core
       synchronizer once ``rst_n`` is high and ``LOCK`` is high
     - ``port_en`` falls at once, so ``up``, ``rx_credit`` and ``tx_valid``
       fall without a clock
   * - soft reset (write to top ``SOFT_RESET``)
     - unchanged, the PLL keeps its settings and its lock
     - reset for 4 reference cycles, then released through the core
       synchronizer
     - ``port_en`` falls at the next core edge through ``link_quiesce``, at
       least 4 core cycles before any register is cleared
   * - loss of lock
     - unchanged
     - held in reset while ``LOCK`` is low, released two core edges after
       ``LOCK`` rises
     - ``port_en`` falls at once, without a clock

A core reset, from any of the three causes, closes every connection, empties
every queue and egress buffer, fills the free list (512 buffers), and resets
the allocator and the configuration unit. Only ``rst_n`` resets the reference
domain, and it also resets the core. In ``shift`` mode the core synchronizer
takes ``rst_n`` alone, so lock and soft reset cannot clear registers in
mid-chain, and the tester holds ``rst_n`` high while shifting.

A reset of the link partner alone is seen as ``partner_up`` low. The slice
then drops any partial packet, cancels every receive credit it has issued,
clears its transmit credits and resends whole any packet whose word 1 was not
sent. Queued packets and open connections survive. The partner's side of the
same event, including how it recovers the state of its own connections, is
given in Noosa-EXP ports and registers, Link protocol.

Timing exceptions
-----------------

The constraints of both levels time the paths inside each clock in full,
but for one path of the top in shift. Every other exception bounds or
removes paths that cross between ``core_clk`` and ``ref_clk``, or that start
at a pin without a clock. The top bounds each of them to one core period
(1,111 ps) with no hold check. A false or multicycle path inside one clock
needs a proof or a testbench assertion, and the last row of the table is the
only such path. Each exception has a comment beside it in the constraints
that gives the same reason.

.. list-table::
   :header-rows: 1
   :widths: 26 10 26 38

   * - Exception
     - Mode
     - Clocks joined
     - Reason
   * - ``rst_n``, bound and no hold (top)
     - func, shift
     - pin without a clock, into every domain
     - asserted at any time and released through a synchronizer in each
       domain
   * - ``u_pll/LOCK``, bound (top)
     - func, shift
     - PLL pin without a timing arc, into the lock synchronizer and the
       core reset clear
     - lock is asynchronous, and the core reset is released through its
       synchronizer
   * - soft reset and PLL requests into their synchronizers (top)
     - func
     - ``core_clk`` to ``ref_clk``
     - two-flop synchronizers
   * - PLL acknowledge into its synchronizer (top)
     - func
     - ``ref_clk`` to ``core_clk``
     - two-flop synchronizer
   * - held PLL control word into ``div_reg``, ``trim_reg`` and
       ``bypass_reg`` (top)
     - func
     - ``core_clk`` to ``ref_clk``
     - held from the request until the acknowledge, and loaded on the
       synchronized request
   * - control copy back into ``pll_ctrl`` (top)
     - func
     - ``ref_clk`` to ``core_clk``
     - loaded only while ``pll_busy`` is low, so no write is in flight
   * - scan chain 16, steps between the domains (top)
     - func
     - ``core_clk`` to ``ref_clk`` and back, at scan inputs
     - ``scan_en`` = 0 leaves every scan input unselected, and in shift the
       same steps are timed in full on ``scan_clk``
   * - soft reset into the core reset synchronizer (top)
     - func
     - ``ref_clk`` to ``core_clk``
     - asserted asynchronously and released through the synchronizer's two
       flops
   * - ``port_en``, bound and no hold (slice)
     - func, shift
     - pin without a clock, to ``up``, ``rx_credit`` and ``tx_valid``
     - may fall while the clock is stopped, and is bounded as the one cycle
       it takes after a soft reset, less the top's 400 ps
   * - clock group of ``scan_clk`` and ``ref_clk`` (top)
     - shift
     - ``scan_clk`` and ``ref_clk``
     - with ``test_mode`` = 1 both clock multiplexers pass ``scan_clk``, and
       ``ref_clk`` reaches them only through a consensus term held still
   * - false path from ``soft_reset_active`` to the core reset synchronizer
       (top)
     - shift
     - inside ``scan_clk``
     - assertion in the scan shift simulation (``make scan-shift``) that
       the clear at both synchronizer flops equals ``rst_n`` while
       ``soft_reset_active`` toggles. ``make scan-shift-fault`` shows that
       it fails on a netlist without the mask.

The PLL's views give ``LOCK`` no timing arc, so no path would start at the
pin by itself. Its bound makes it the start of the paths into the lock
synchronizer and the core reset clear, and times them against one core
period. No hold check starts at the pin, so it has no hold exception. A hold
exception there would constrain nothing, and ``make sdc-check`` fails on any
exception that names a pin at which no path can start. What makes the
crossing safe is its structure: ``LOCK`` enters the core domain through a
two-flop synchronizer, and it asserts the core reset synchronizer
asynchronously, which releases the reset through its two flops. The sign-off
command's crossings check finds both structures in the final netlist.

In shift the path of the last row is blocked by logic and not by case
analysis. Synthesis builds the clear as one complex gate (an AO32 in the
layout of run 011-release-bench), (``rst_n`` AND NOT ``soft_reset_active``
AND ``LOCK``) OR (``rst_n`` AND ``test_mode``). With ``test_mode`` = 1 its
output equals ``rst_n``, but the timer does not see that the two ``rst_n``
inputs are one net and still times the path from ``soft_reset_active``
(run top-10-timing-exceptions). The exception therefore stays, and the
assertion holds what the timer cannot see.


Memory organization and access schedule
=======================================

The queue manager has 512 packet buffers. Buffer ``p`` (9 bits) lives in bank
pair ``p[0]`` at address ``p[8:1]``.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Content
     - Memory
     - Wrapper
   * - word 0 data
     - payload bank ``2*p[0]``
     - ``sram_256x64``
   * - word 1 data
     - payload bank ``2*p[0]+1``
     - ``sram_256x64``
   * - link entry
     - link memory ``p[0]``
     - ``sram_256x32``

A link entry holds [8:0] next buffer, [18:9] tag, [22:19] length, [24:23]
kind, and zero in [31:25].

The queue of connection ``i`` has registers ``head[i]`` and ``tail[i]``. The
tail buffer is always allocated and empty, and the queue is empty when
``head[i]`` equals ``tail[i]``. An enqueue of packet X writes X's two words
into the tail buffer T, and T's link entry with next = N, where N is a newly
allocated buffer, all in one cycle, and then sets ``tail[i]`` to N. A dequeue
reads both words and the link entry of the head buffer in one cycle, sets
``head[i]`` to the next field and returns the old head to the free list. The
scheduler requests a packet only after its enqueue write has happened.

Every SRAM is single-ported. The access schedule is as follows:

* Reads follow grants at a fixed latency and always win.
* A packet's write goes to all three memories of the tail buffer's pair at
  the edge given in Noosa-EXP ports and registers, Receive direction, or one
  cycle later if a read of the same pair takes place in that cycle.
* Reads come at most every second cycle (a source is never granted in two
  consecutive cycles), and packets arrive at most every second cycle, so one
  holding register suffices and writes never back up.

The free list is a 512-bit bitmap in flops, one half per bank pair, with
one prefetched spare buffer per pair. An enqueue takes the spare of pair 0,
or that of pair 1 when pair 0 has none, at the edge of its write (Noosa-EXP
ports and registers, Receive direction), even when its write then waits for a
read. A spare reloads at the
edge that takes it, or at the first edge at which its pair has a free buffer,
with the lowest-numbered free buffer of its pair. A buffer freed at an
edge is in the bitmap after that edge, so the search of that cycle does not
see it. An open takes its tail buffer straight from the search result of a
pair whose spare is valid and not taken in that cycle, so a steady receive
stream cannot starve it. Keeping the free list in flops leaves the link
memories one write per enqueue and one read per dequeue.

The head update and the free of a dequeued buffer take place at G+3, where
G is the allocator's grant (see Scheduler, allocator, crossbar and egress).
When the dequeued packet is an EOC, the entry becomes CLOSED at the same edge
and its tail buffer is freed one edge later, at G+4. No other buffer is freed
at G+4, because a source is never granted in two consecutive cycles.


Connections, credits and lending
================================

Connection table
----------------

The table has ``CONNECTIONS`` entries, each with a state (CLOSED, OPENING,
OPEN or CLOSING), a tag and a destination slice. Only configuration writes
open an entry, and only an EOC packet from the link partner closes one.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - From
     - Event
     - To
   * - CLOSED
     - accepted open write
     - OPENING
   * - OPENING
     - this slice's egress has sent word 1 of the next configuration
       response, and the tail buffer has been written to head and tail
     - OPEN
   * - OPEN
     - EOC packet arrives on the tag
     - CLOSING
   * - CLOSING
     - the EOC packet is dequeued (tail buffer freed one edge later)
     - CLOSED

An open write is refused when the entry is not CLOSED, when the tag is 0x3FF,
when another entry that is not CLOSED uses the tag, or while the tail buffer
of the previous accepted open is still being allocated. The allocation takes
two cycles when a pair has a spare buffer that no enqueue takes in the first
of them. The tail buffer becomes the entry's head and tail one edge after it
is taken from the free list. Connection writes are taken only from a
configuration packet that arrived on the same slice's link, so the next
response that this slice sends is the one for the open. It normally leaves
the egress about ten cycles after the write, long after the tail is in place,
and the entry becomes OPEN at the edge after the response is sent.

When the allocation has to wait for a free buffer, the response can leave
first. The queue manager then keeps a record of it until the next accepted
open, and the entry becomes OPEN one edge after its tail buffer is written.
In either order the entry never becomes OPEN, and so never receives a
credit, before its tail is in place.

Receive credits
---------------

A receive credit names a tag and allows the partner to send one packet on it.
For each connection the queue manager keeps ``queued[i]`` and ``issued[i]``,
and ``held[i]`` = ``queued[i]`` + ``issued[i]``, which is 0 for a CLOSED
entry. The unpromised free count is

   U = 512 - sum over every entry i, CLOSED ones included, of
   (1 + max(held[i], 1))

Every entry counts its tail buffer and its own reserved buffer whether it is
open or not, so an open never needs the pool, and after a core reset
U = 512 - 2 x ``CONNECTIONS``. The rules are:

* Credits are issued only for OPEN connections, one per cycle, round robin
  over the eligible connections, and the configuration credit has priority.
* An OPEN connection with ``held[i]`` = 0 may always get a credit (its
  reserved buffer).
* A further credit is lent only if ``held[i]`` < ``HELD_MAX`` and U >= 5.
  The sum behind U is taken in two register stages from the held counts of
  two cycles before, so up to three lends, that cycle's included, are not in
  it. The margin of 5 keeps the true U at 2 or more.
* A packet dropped on an open tag decrements ``issued[i]``, and its credit is
  issued again by the normal rule.
* An EOC on connection ``i`` is queued like data and sets ``issued[i]`` to 0,
  since the partner gives up its unspent credits with it. No further credit
  is issued on the tag, and a credit issued in the same cycle is not counted.
* While ``partner_up`` is low, ``issued[i]`` of every entry is set to 0 at
  each edge, and ``held[i]`` to ``queued[i]``. The first new credit is
  driven one cycle after the edge at which the slice samples ``partner_up``
  high again.

The link partner discards credits for a tag from the moment it sends an EOC
on it, or receives a refusal of its open of that tag, until it receives the
OK response to a new open of that tag. Together with OPENING, which issues no
credit until the response has been sent, this keeps a credit of a closed
connection from reaching its next use. The rules that the partner must keep
are listed in Noosa-EXP ports and registers, Link protocol.

The protocol models check these rules at their smallest colliding size. What
they found, and what their writer had to decide, is given in Protocol models.
The U rule above comes from a finding of the credit model.

The slice also holds one configuration credit (tag 0x3FF). It is issued once
``partner_up`` rises while ``up`` is high, or, while a configuration request
of this link is outstanding (in the request register, being served, or its
response waiting in the egress), once its response has been sent. It is
issued again each time the response to
the previous configuration packet has been sent, and again at once when a
configuration packet is dropped as malformed. Each link therefore has at most
one configuration packet in flight.

Sizing of the buffer pool
-------------------------

With default parameters an entry can hold at most 1 + ``HELD_MAX`` = 25
buffers, so 16 entries promise at most 400 of the 512 and U stays at 112 or
more. At ``CONNECTIONS`` = 32 the reservations take 32 x 2 = 64 buffers and
448 remain to lend. Above 20 entries with ``HELD_MAX`` = 24 the lending limit
on U is reached before ``HELD_MAX``. Since CLOSED entries keep their
reservation, an open at that point still finds its tail and its reserved
buffer free.


Scheduler, allocator, crossbar and egress
=========================================

Edges are numbered, and "at edge k" means that the register loads at that
edge.

Scheduler
   The scheduler picks, round robin, an OPEN or CLOSING connection with a
   queued packet not yet requested, whose destination ``d`` has
   ``avail[d]`` = 1 and fewer than 3 outstanding requests from this slice. It
   registers ``req_valid`` and ``req_dest`` at edge R and pushes the
   connection index into a FIFO of depth 3 for ``d``. It never requests in two
   consecutive cycles. A packet whose enqueue write takes place at edge W
   (given in Noosa-EXP ports and registers, Receive direction) is counted at
   W+1. The pick is registered at W+2, using ``avail`` as it was one
   cycle before, and the request follows at R = W+3 if ``avail[d]`` is still 1
   in that cycle. Otherwise the pick is dropped and a new one is made, so R is
   W+3 at the earliest.

Allocator
   The allocator registers the request at R+1 (``pending[s][d]`` incremented,
   at most 3), decides in one cycle and loads the grant register at
   G = R+2. Each output ``d`` that was not granted in the previous cycle picks
   round robin among sources with ``pending[s][d]`` > 0 that were not granted
   in the previous cycle and pass the reservation check. The check passes when
   ``occ[d][s]`` = 0 (the source's reserved slot is free) or
   ``shared_used[d]`` < 8, where ``shared_used[d]`` is the sum over s of
   max(``occ[d][s]`` - 1, 0). Each source accepts one output, round robin. A
   grant decrements ``pending`` and increments ``occ`` one edge after the
   grant register, at G+1. ``avail[d]`` to source ``s`` is a register of the
   same check, loaded at the same edge, so it trails the grants by one cycle.
   No grant is lost by this, because neither the source nor the output can be
   granted in the cycle after a grant.

Slice read
   The slice loads its grant register at G+1 and pops the FIFO of
   ``gnt_dest``. The SRAM address of the head buffer is captured at G+2, the
   read register loads at G+3, and the output register loads word 0 at G+4 and
   word 1 at G+5. ``head[i]`` takes the link entry's next field at G+3, and
   the read buffer returns to the free list at the same edge, in time for a
   grant to the same connection two cycles later.

Crossbar
   Destination ``d``'s multiplexer register loads word 0 at G+5 and word 1 at
   G+6 from the source that the allocator selects. Its outputs are
   ``xi_valid``, ``xi_data`` and ``xi_src`` of slice ``d``. ``xi_valid`` is
   set only when the select is valid and the selected source's ``xo_valid``
   is high.

Egress
   The destination slice registers the words at G+6 and G+7 and writes them
   into an egress slot at G+7 and G+8. The 16 slots (at most 8 reserved and 8
   shared by the allocator's accounting) are sent in arrival order against
   transmit credits, word 0 at G+9 and word 1 at G+10 at the earliest.
   ``crd_valid`` and ``crd_src`` load at the same edge as word 1 and return
   the slot, and the allocator decrements ``occ``. A pending configuration
   response is sent ahead of buffered packets. Each ``tx_credit`` pulse is
   registered once and then added to an 8-bit credit counter. The egress
   uses the ``partner_up`` port without a register, so it loads no word at an
   edge if ``partner_up`` was low in the cycle before. The ingress and the queue
   manager use a registered copy of ``partner_up``.


Configuration
=============

A configuration packet carries a 32-bit request word in word 0 data[31:0].
The ingress diverts a complete configuration packet into a one-entry register
and raises ``cfg_up_valid``. The configuration unit serves one request at a
time, round robin over the slices, accesses the slice or top register, and
returns a response word, which the originating slice's egress sends as a
packet on tag 0x3FF. The word formats and the register maps are given in
Noosa-EXP ports and registers, Configuration.

A connection write (target 0 to 7, address below 0x20) is refused unless
its target is the originating slice. Three cycles after every connection
write that reaches the slice, the configuration unit reads the target's
``STATUS`` register to report a refusal. A write to the top's ``PLL_CTRL``
starts a request and acknowledge handshake into the reference domain. A write
to ``SOFT_RESET`` starts the soft reset and has no response.


Latency and throughput
======================

.. list-table:: Latency without contention
   :header-rows: 1
   :widths: 30 46 12 12

   * - Path
     - Registers
     - Cycles
     - Limit
   * - request to grant
     - slice request (R), allocator input (R+1), grant (R+2), slice grant
       register (R+3)
     - 3
     - 4
   * - payload read to egress
     - SRAM address (G+2), read register, output register, destination
       multiplexer register, input register, egress buffer (G+7)
     - 5
     - 7

The spare cycle in each path can hold one pipeline register on the spine if
placed timing needs it.

Assertions in the top's RTL hold both paths in every bench run, and are held
off while the pin reset or the core reset is low. ``a_request_to_grant``
takes a request as uncontended when, in the cycle after the slice's request
register drives it, its source has nothing else pending in the allocator, no
other source has a request pending for its output, a slot is free, and
neither the source nor the output was granted in that cycle; such a request
must be granted in the next cycle. ``a_grant_to_word0`` and
``a_grant_to_word1`` require both words of every granted packet at the
destination's multiplexer register 5 and 6 cycles after the grant, unless the
core reset falls in between. Each assertion holds the fixed latency of its
path (3 and 5 cycles), one and two cycles inside the limits.

Because a source is granted at most every second cycle and the request loop is
3 cycles, two requests in flight keep one source granted every second cycle.
The scheduler's one request every two cycles never makes its own requests
wait.

The slot round trip for one source streaming to one output is counted from a
grant at G. Word 1 reaches the egress at G+8 and is sent at G+10 at the
earliest, when ``crd_valid`` also loads. The allocator registers the slot
credit at G+11, updates ``occ`` at G+12 and can grant the slot again at
G+13. With one grant every two cycles the stream needs 13 / 2, that is 7
slots. It can use its own reserved slot and the 8 shared slots, 9 in all, so
the 2 spare slots absorb about 4 cycles of delay in the partner's transmit
credits.


Floorplan
=========

Core arrangement
----------------

The core is two rows of four slices with a horizontal spine between them. The
north row holds slices 0 to 3 from west to east, and the south row slices 4
to 7. The south row is the same slice flipped about its horizontal axis (MX),
so every slice has its link pins on the die's outer edge and its crossbar and
control pins on the spine edge. The crossbar multiplexers, the allocator, the
configuration unit and the bus repeaters stand in the spine, since nothing is
placed over a slice.

A west column holds the PLL with its halo at the spine's west end, the
reference-domain logic, and the west-edge pins (``ref_clk``, ``rst_n``, scan
and test pins, ``VDDPLL``). The clock multiplexers stand in the spine just
east of the halo.

Slice outline
-------------

The slice was sized from its own netlist, so that the memories and the cells
fill half of the core. Its height is set by a column of three memories (42 um
each) above a strip of rows along the spine edge, and its width by the area.
The outline was derived once, at RTL freeze, and is now frozen (section
Frozen slice outline).

Inside the slice, payload banks 0 and 1 and link memory 0 stand along the west
edge, mirrored so that their M4 pins face east, and banks 2 and 3 and link
memory 1 along the east edge with their pins facing west. In each column the
word 0 bank stands at the spine end, the word 1 bank above it and the link
memory at the outer end. The logic column between them, about
118.96 - 2 x (16.72 + 2) = 81.5 um wide, carries the ingress and queue manager
from the outer edge down to the scheduler at the spine edge, and the egress
from the spine edge up to the outer edge.

Frozen slice outline
--------------------

At RTL freeze the slice floorplan sized the core from the netlist, and the
figures below are those of its log in run 011-release-bench, whose netlist
is that of the freeze. It counts every flop at the size of its scan twin, since
placement swaps them, and adds 15% to the cells for the taps, repair, clock
tree and hold buffers that layout adds (the growth seen in run 007 from the
scan netlist to routing). The floorplan log gives the areas.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area or size
   * - standard cells of the netlist, flops as scan flops
     - 3,747.3 um2
   * - with 15% growth
     - 4,309.4 um2
   * - memories, 4 ``fakeram_256x64`` and 2 ``fakeram7_256x32``
     - 3,511.2 um2
   * - sum
     - 7,820.6 um2
   * - core at 50% utilization
     - 15,641.2 um2
   * - core height, 12 rows + 3 x 42 um + 2 x 4 rows, rounded up to rows
     - 487 rows of 0.27 um, 131.490 um
   * - core width, 15,641.2 / 131.490 um rounded up to sites
     - 2,203 sites of 0.054 um, 118.962 um
   * - die, with a 1.08 um margin on each side
     - 121.122 x 133.650 um, 16,188 um2

The 12 rows along the spine edge run the full width under the memory
columns, and the 4 rows between two memories leave the router room for the
pins at a memory's top edge. The top built from this slice, with two rows
of four slices, the spine and the west column (section Top outline), is
574.938 x 308.610 um, that is 177,432 um2.

The slice is now held to this outline. The floorplan places the core of
2,203 sites by 487 rows whatever the netlist, and reports the utilization
that the netlist is expected to reach in it with the same 15% growth. It
stops if that passes 60%. The locked limits hold the outline as a goal of
each level:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Die area, at most
     - Run 011
   * - slice
     - 16,200 um2
     - 16,188 um2
   * - top
     - 177,500 um2
     - 177,432 um2

The routed slice of run 011 fills 49.61% of its core with cells, taps and
memories (the project's outline check). A netlist that grows by more than
the 15% allowance fills more of the frozen core, and the outline does not
follow it.

Reserved M6 band
----------------

Slices route M1 to M6, and the top reserves a third of the M6 tracks over
every slice for its buses. M6 runs east to west at a pitch of 0.064 um, so a
slice has 132 / 0.064 = 2,062 M6 tracks, and a third is 687. The slice's M6
power straps continue through the band at their usual pitch, and they are
taken to use about a sixth of the tracks. The band nearest the spine must
therefore be 687 / (5/6) = 825 tracks high, that is 52.8 um, or 40% of the
slice height. The slice routes no M6 signal wire in the band. The spine-end
SRAM of each column lies wholly in the band and the link memory partly, and
both are fed from the M6 straps above them, never down M5 alone.

Pins are on M5. The outer edge carries 161 link pins and the spine edge 290
pins, each on 126 um, that is 2,625 M5 tracks, so the spine edge uses about
one track in nine.

Spine height
------------

The spine carries the crossbar data buses and the control buses east to west.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Wires along the spine
     - Tracks
   * - crossbar data, 2 x 8 x 72 (source and destination buses, all taken
       through one cross-section)
     - 1,152
   * - control per slice (request, grant, slot credit, ``avail``,
       configuration, ``xo_valid``, ``xi_valid``, ``xi_src``, reset and scan),
       8 x 86
     - 688
   * - shared configuration buses (``cfg_addr``, ``cfg_wdata``,
       ``cfg_rsp_data``)
     - 56
   * - total
     - 1,896

The reserved bands give 2 x 687 = 1,374 tracks over the two rows. The
remaining 522 tracks run in the spine on M6, of which the spine's own power
straps and local wiring are taken to use a third. The spine height is then
522 x 0.064 / (2/3) = 50 um. M7 runs north to south, so it carries the drops
from the bus tracks to the repeaters and to the slices' pins and no run along
the spine. The top's 16,000 cells (3,200 um2) fill 12% of a 50 x 534 um
spine, which leaves room for the repeaters.

Top outline
-----------

The top is built around the frozen slice. Its floorplan sizes the spine from
the buses that run along it, puts the slices on a 0.432 um grid (a multiple
of the site width and of the M5 pitch) and adds a strip of six rows (1.62 um)
along the north and south edges for the link ports' buffers and hold cells.
The figures below are those of the top's floorplan in run 011-release-bench.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - margin, west and east, 2 x 1.08 um
     - 2.160 um
   * - west column, PLL 40 um + 2 x 10 um halo + 2 um, snapped to the grid
     - 62.424 um
   * - four slices, 4 x 121.122 um
     - 484.488 um
   * - three channels, 8.478, 8.478 and 8.910 um (limit 12 um)
     - 25.866 um
   * - width
     - 574.938 um
   * - margin and port strip, north and south, 2 x (1.08 + 1.62) um
     - 5.400 um
   * - two rows, 2 x 133.650 um
     - 267.300 um
   * - spine, 933 bus tracks less 278 over the slices' M6 bands
     - 35.910 um
   * - height
     - 308.610 um

The die is 177,432 um2, against the 596 x 314 um (187,144 um2) of the plan,
which assumed a 126 x 132 um slice and a 50 um spine. The spine came out
lower because the floorplan counts the buses of the netlist (645 nets along
the whole spine and 576 to its centre, 933 tracks where the plan took 1,896)
and gives them half of the M4 tracks as well as half of M6.

The PLL is placed in the west column centred on the spine, with its signal
pins on its east side on M5 facing the spine. With its halo it takes 60 x 68
um, which lies within the column's height of 308.61 um. The west-edge signal
pins are placed north and south of the halo.

Channels between slices are plain and at most 12 um wide. They are planned at
8.64 um and come out at 8.478 and 8.910 um after the slices are snapped to
the grid. They carry the top's power and no cells other than those the router
needs.

PLL keep-out
------------

The PLL obstructs M1 to M7. Its 10 um halo holds no standard cell, no signal
wire below M6 other than the PLL's own pin connections, and no VDD or VSS
strap over the PLL or the halo. ``VDDPLL`` and the PLL's ``VSS`` come in on M8
from the west edge, and the PLL's ``VSS`` joins the core grid in metal outside
the halo.


Clock tree
==========

The core clock leaves ``CLK_OUT`` on the PLL's east side and passes the core
clock multiplexer just east of the halo. A trunk runs east along the spine to
its centre and splits into a balanced tree with four taps, one between each
facing pair of slices. Each tap feeds the ``clk`` pins of its north and south
slice (middle of their spine edges) and the spine registers of that quarter.
Spine registers are balanced against the slices' internal registers, because
crossbar and allocator paths cross the boundary in both directions.
``link<n>_clk`` is taken from slice n's own tree at its outer edge.

.. list-table:: Insertion delay budget
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Planned
   * - clock multiplexer
     - 30 ps
   * - trunk and branches to a slice ``clk`` pin
     - 230 ps
   * - tree inside the slice
     - 225 ps
   * - sum
     - 485 ps
   * - with 5% late derate
     - 510 ps
   * - limit, PLL output to every flop and SRAM
     - 595 ps

The margin of 85 ps covers a longer trunk if the west column grows.


Power
=====

Slices have M1 and M2 rails, M5 straps, and M6 straps over the whole slice,
the reserved band included. The M6 straps are the slice's power pins. The top
adds M7 straps that meet the slices' M6 pins, and M8 and M9 straps fed from
bumps over the core.

.. list-table:: Static IR drop budget
   :header-rows: 1
   :widths: 28 24 24 24

   * - Supply
     - Slice
     - Top
     - Total
   * - VDD
     - 1.0%
     - 2.0%
     - 3.0%
   * - VSS
     - 1.0%
     - 2.0%
     - 3.0%
   * - VDDPLL
     - none
     - 2.0%
     - 2.0%

At 0.7 V nominal the slice's share is 7 mV and the top's 14 mV. The PLL draws
3 mA, so the path from the ``VDDPLL`` bump to the PLL pin must stay below
14 mV / 3 mA = 4.7 ohm. The SRAMs are taken at 2.0 mW per 256x64 bank and
1.0 mW per 256x32 link memory, that is 10 mW per slice and 80 mW for the
core. The PLL is taken at 3 mA (2.1 mW at 0.7 V).


Scan
====

Every register except the first stage of each synchronizer is a mux-scan
flop. Placement stitches two chains per slice and two at the top, 18 in all.
Slice n's chains are 2n and 2n+1, and chains 16 and 17 are the top's.

A slice is planned at about 4,300 flops (2,304 in the egress slots, 512 in the
free list, about 700 in the connection table, queue pointers and credit
counters, and about 800 elsewhere), so about 2,150 per chain. The top is
planned at about 1,300 flops, about 650 per chain. A full load at 100 MHz
takes about 22 us.


Vt mix
======

LVT is the main flavour. SLVT cells are at most 32% of the cells at each level
and over the whole core, and are used only on paths that fail with LVT.


ECO 1: saturating error counters
================================

Release 1.1 changes one rule of the slice. ``BAD`` and ``UNKNOWN`` stop at
0xFFFF and hold that value until a write clears them, while ``RX`` and ``TX``
keep wrapping at 16 bits, since software reads them as deltas (the interface
notes give the rule). The change is made as an ECO on the routed release 1.0
slice, so the rest of the layout stays as released. The RTL in ``rtl/`` stays
as released, and so do the constraints and the flow scripts, so that make still
rebuilds the release 1.0 databases. The change is kept in ``eco/`` as patches
of the RTL and of the testbench, which ``make eco1-src`` applies to a copy in
``build/eco1/src``.

The ECO runs in these steps (``flow/eco/cones.tcl`` and ``flow/eco/slice.tcl``):

#. The patched copy is synthesized with the release's script and settings.
#. The fan-in cones of the changed registers (``bad_count`` and
   ``unknown_count``, 32 flops) are taken from that netlist, back to registers
   and ports. They hold 147 cells, which is the most that the ECO may add.
#. On the routed release slice, every net in the released cones of the same
   registers gets a signature: a register output or a port stands for itself,
   a buffer passes on its input's signature, and a gate combines its logic
   function with its inputs' signatures. Equal signatures mean equal logic.
#. The patched cones are built from released nets of equal signature where
   one exists, and from new cells where none does. Each changed register's
   data pin is then moved to its patched net, and the released cells that no
   longer drive anything are removed.
#. The new cells are placed at the mean of the cells they connect to, then
   legalized with every released cell locked, so that no released cell moves.
   The fill is taken out for this step and put back except where a new cell
   stands.
#. Only the nets whose pins changed lose their wires, and are routed again.
   The stage then extracts the wires and writes the database, DEF and SPEF.

The slice's abstract must not change, since the top is not laid out again. Its
LEF is written from the ECO database as for the release, and the build stops
unless it equals the released LEF byte for byte (same outline, pins, pin order
and obstructions). The M6 band that the top reserves for the crossbar buses
is blocked in the slice's database, so the router cannot use it. The top of
release 1.1 is the release 1.0 top, with the ECO slice's GDS merged in and its
Liberty models at the three corners. The top's own cells and wires are not
touched.

The ECO's testbench patch checks the new rule at the slice's ports, in the
``errors`` run. It carries ``BAD`` and ``UNKNOWN`` to 0xFFFF and 64 packets
beyond, takes ``RX`` round 0xFFFF, and clears each counter while packets are
counted every second cycle. From the latencies in the interface notes, the
link partner places word 1 of a packet where its count meets the clear: of
``BAD`` or ``UNKNOWN`` at 0xFFFF and below it, and of ``RX``. It reads ``TX``
against its own count of every packet sent since the reset, responses
included, and then clears ``TX`` on each link while the link transmits a
packet every second cycle, until a clear meets a count. Every counter is read
back against the partner's exact count, so the run fails if an increment wins
over a clear in any counter, or if a meeting falls one cycle away from where
the notes place it.


ECO 2: receive credits after a partner reset
============================================

Release 1.2 is release 1.1 with one change in every slice. The receive credit
register loads a credit only at an edge that samples the ``partner_up`` port
high, so no credit is driven in the cycle after E, however short the
partner's reset (Noosa-EXP ports and registers, Status and reset rules). The
rest of the queue manager still acts on the registered copy of
``partner_up``. A credit that the register does not load at E is counted as
issued for one cycle, and the count is cleared at E+1 with every other issued
count.

The change is made as ECO 1 was, on the routed release 1.1 slice. ``eco/eco2``
holds the patches of the RTL and of the testbench, which ``make eco2-src``
applies to a copy of the release 1.1 sources in ``build/eco2/src``. The ECO
stage replaces the fan-in cone of the one changed register, ``u_qm.rx_credit``,
which holds 252 cells in the patched synthesis, the most that the ECO may
add. A new cell that takes a port is connected behind the port's input
buffer. The slice's abstract equals the released one, and the top of release
1.2 is the release 1.0 top with the ECO 2 slice's GDS merged in and its
Liberty models at the three corners.
