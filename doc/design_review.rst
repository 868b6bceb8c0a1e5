==========================
Noosa-EXP design review
==========================

The plan of Noosa-EXP was reviewed before design work against the Noosa-EXP
statement of work, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Each fault below was shown with
a failing case, and the plan was fixed before the specification was written.
The tests named are runs of the top-level testbench (``+test=NAME``) or
checks of the project's own scripts and of sign-off. Where no run checks a
case, the table says so.


Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With one request queue per source served from its head, uniform
       traffic reached about 0.62 of a packet per two cycles per slice, below
       the 0.67 that line rate needs. When one partner withholds transmit
       credits and its egress fills, a request to that output at a queue head
       blocks the source's requests to idle outputs.
     - serious
     - Pending requests are counted per source and destination, each output
       picks round robin among sources that pass the reservation check, each
       source accepts one output, and the grant names the destination.
     - ``uniform`` (throughput per slice), ``withhold`` (other outputs keep
       full rate)
   * - R2
     - The link handshake outputs were gated by a register on ``core_clk``.
       Before lock, or after ``CLK_OUT`` stops on loss of lock, the register
       keeps its old value and a port can show ready while its logic is in
       reset.
     - serious
     - ``port_en``, taken from the core reset synchronizer's asynchronously
       asserted output, gates ``up``, ``rx_credit`` and ``tx_valid`` with one
       AND gate each.
     - ``reset_pin`` (``rst_n`` released before lock, outputs low 0.5 ns
       after ``rst_n`` falls), ``reset_lock`` (outputs low 0.5 ns after lock
       is lost and until it returns), four-state reset simulation
   * - R3
     - A soft reset or loss of lock clears the egress credit count while the
       partner keeps running. An idle link whose partner holds no packet
       never gets its credits back, and the partner keeps stale receive
       credits.
     - serious
     - ``link<n>_up`` and ``link<n>_partner_up`` with stated credit clearing
       on both sides, and a core reset closes every connection.
     - ``reset_pin``, ``reset_soft``, ``reset_lock`` (reopened connections
       reach full rate, every transmit credit given is used, requests waiting
       for the first cycle after reset are answered), ``partner``, and the
       partner model's credit bounds in every run
   * - R4
     - ``LOCK`` and the soft reset request asserted the core reset
       synchronizer while the reference-domain registers shifted scan data,
       so registers were cleared in mid-chain, and a low ``LOCK`` held the
       core in reset.
     - serious
     - In ``test_mode`` the synchronizers take ``rst_n`` alone and the PLL
       inputs are held at fixed values.
     - scan shift simulation through all 18 chains with ``LOCK`` low and
       toggling
   * - R5
     - Receive credits named a tag and could not be given back, so closing a
       tag either leaked its lent buffers (the pool gone after about 90
       closes) or allowed an overrun when the tag was reused. A dropped
       packet's credit was lost.
     - serious
     - The partner closes a tag with an EOC packet that gives up its unspent
       credits, the tag's buffers are freed when the EOC leaves, and a packet
       dropped on an open tag returns its credit.
     - ``churn`` (320 opens and closes under traffic, ``FREE`` back at 512),
       ``errors`` (dropped packets on an open tag return their credits)
   * - R6
     - With no slice M6 in the band nearest the spine, one SRAM per column was
       fed only down M5 from 44 um away. A 256x64 bank at 2.0 mW dropped
       about 77 mV (11%), against the slice's 1.0%.
     - serious
     - The slice's M6 straps continue through the band, which carries no
       slice M6 signal wire and is widened to 40% of the slice height so that
       a third of the M6 tracks stay free.
     - slice sign-off ``ir`` check, the project's count of free M6 tracks in
       the band
   * - R7
     - The payload banks hold 64 bits and the link entry 32, so the 16 control
       bits of a packet could not all be stored.
     - moderate
     - The control bytes are fixed as kind, length and 10-bit tag, which the
       link entry holds, and the ingress drops other forms.
     - every run (control bytes of each transmitted packet against its word
       0), ``errors`` (every kind and length transmitted, malformed and
       unknown packets dropped and counted)
   * - R8
     - Four requests issued back to back for one idle output waited 5 and 6
       cycles for the third and fourth grant, since a source is granted only
       every second cycle.
     - moderate
     - The scheduler issues at most one request every two cycles.
     - every bench run: the assertions ``a_request_to_grant`` (an
       uncontended request is granted in the second cycle after the slice's
       request register, so the slice's grant register loads it in 3 cycles,
       limit 4), and ``a_grant_to_word0`` and ``a_grant_to_word1`` (both
       words reach the destination 5 and 6 cycles after the grant, so
       payload read to egress buffer is 5 cycles, limit 7), all in the top
       and held off while the pin or core reset is low. The sign-off faults
       ``slow_allocator`` and ``late_crossbar`` plant a one-cycle delay in
       each path; the bench then fails on the assertion in 8 of its 12 runs
       (all but hotspot, uniform, withhold and workload, which pass with the
       workload figure still at 500) and in all 12 runs respectively.
   * - R9
     - The link ports were timed on ``core_clk`` with 445 ps budgets, but the
       link layers got no clock from the core.
     - moderate
     - ``link<n>_clk`` forwards ``core_clk`` from each slice's tree at its
       outer edge, and its phase against the mean register arrival is
       reported to the chip team.
     - flat timing run, phase of every ``link<n>_clk``: +62.0 to +73.7 ps
       against the mean register arrival at the slow corner, +37.5 to
       +45.3 ps at the fast one (run top-09-grid-abstract)
   * - R10
     - The slot round trip was counted as 10 cycles where it is about 13, the
       clock trunk estimate was low, and the clock multiplexers had no room
       beside the PLL.
     - minor
     - Figures corrected. 7 slots are needed of the 9 that one source can
       use, insertion delay is about 510 ps with derate against 595 ps, and
       the multiplexers stand in the spine east of the halo.
     - ``reset_pin``, ``reset_soft``, ``reset_lock`` (every source streaming
       to one output at full rate), insertion delay from the project's clock
       script

Cases that were worked and held: the 512-buffer split at 32 connections, the
reset order between top and slices, pin counts on every edge, M6 tracks for
the buses, the one-cycle allocator decision, the SRAM read path with its 10%
derate, the crossbar bus from the farthest source, the 445 ps link budgets
and both latency limits. The bank-pair rule for reads and writes held for
bandwidth, and its choice of buffer was later found at fault (case S4).


Second review of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The link partner resets alone. The receive credits that the slice had
       issued to it are lost with its state, the slice still counts them as
       issued and issues no more, and the link hangs.
     - serious
     - While ``partner_up`` is low the queue manager cancels every issued
       credit, and issues fresh credits after ``partner_up`` rises. The plan
       had a sweep of one entry per cycle, and the RTL clears every entry at
       each edge.
     - ``partner`` (an idle tag with every credit issued gets all of them
       again after a partner reset and then carries 50 packets, and one
       partner resets in mid-traffic while the others run), ``pool`` (every
       idle entry gets all its credits again after a partner reset)
   * - S2
     - Only one end of a link resets in the middle of a packet. The other end
       keeps its word count, so every later packet is framed one word off.
     - serious
     - Both ends clear their word counts while ``up`` or ``partner_up`` is
       low, and the egress resends whole any packet whose word 1 was not
       sent.
     - ``partner`` (partner reset between word 0 and word 1 in each
       direction, and a word 1 in the cycle ``partner_up`` falls),
       ``reset_soft`` (soft reset with a receive packet cut after word 0 and
       a transmit packet cut), with every later packet checked word by word
   * - S3
     - A soft reset cuts ``up``, ``rx_credit`` and ``tx_valid`` at an
       asynchronous instant while the partner is still running, so the
       partner can sample a shortened pulse or half a packet.
     - serious
     - The soft reset first drops ``port_en`` synchronously through the
       ``link_quiesce`` register, and sends the reset request 4 core cycles
       later.
     - ``reset_soft`` (soft reset idle and in mid-traffic, ``up``,
       ``rx_credit`` and ``tx_valid`` must fall at a ``link<n>_clk`` rising
       edge, partner model checks every handshake). After each soft reset
       the run counts the core cycles from the fall of ``up`` to the edge at
       which the core reset clears ``rx_credit_tag``, which ``port_en`` does
       not gate, on every link that held a non-zero tag. It fails below the
       least count of the specification (Clocks, modes and resets, Reset
       structure), QUIESCE_CYCLES + 2 + floor(2 x T_ref / T_core), taken
       from the reference and link clock periods that it measures. That is
       24 with the 10 ns reference clock of the top's runs and 8 with the
       1.112 ns one of the slice's (the bench's half period of 0.5555 ns
       rounds to 556 ps). The runs measure 25, 28 and 31 at the top and 8 at
       each of the three soft resets of the slice's runs (run
       017-review-followup). The 4-cycle lead over the request itself is
       not visible at any port, and a watcher bound to the clock and reset
       unit is not allowed, since the sign-off command's ``design`` check
       fails a bind into the design.

       The quiesce shortened to 3 cycles (fault ``short_quiesce``) gives 7
       at each soft reset of the slice's runs and fails the bench there, so
       it is a fault of the slice's sign-off. At the top it gives 25, 28
       and 31, as the correct design does: the request, one core cycle
       earlier, is taken by the same reference edge unless one falls in
       that cycle (about one reset in nine at 10 ns), and the design's own
       counts range from 24 to 33. The fault is therefore not wired at the
       top.
   * - S4
     - A write that meets a read on the same bank pair was moved to a new
       buffer in the other pair, but the queue's last link entry already
       points to its tail buffer, so the packet is lost and the list is
       broken.
     - serious
     - The access schedule always writes the queue's tail buffer, both words
       and the link entry in one cycle, at most one cycle late when a read of
       the same pair takes that cycle.
     - no bench run yet. ``uniform`` and ``hotspot`` carry traffic in which
       the case can arise and check every packet, but the testbench cannot
       see the bank pairs, so no run forces or counts it.
   * - S5
     - A credit issued on tag T crosses the EOC that closes T. The partner
       keeps it and spends it after T is opened again, before the new
       connection has reserved buffers for it.
     - serious
     - After an EOC on T the partner discards credits for T until the OK
       response to a new open of T, and a connection moves from OPENING to
       OPEN, and issues credits, only once that response has been sent.
     - ``churn`` (320 opens, the same tag reopened every other time, EOCs
       sent in the cycle of a credit for their tag, and the partner model
       fails a credit for a tag that is not open), ``errors`` and ``pool`` (a
       reopened idle tag gets all its credits)


Protocol models
===============

The protocol models are described, with their runs and what they leave out,
in Protocol models. Their findings are listed here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - With the pool nearly lent out, an open took a tail buffer and gave a
       reserved credit that no free buffer backed. U counted only entries
       that were not CLOSED, so lending could bring it to 0 or 1. In the
       credit model (``POOL`` 5, ``HELD_MAX`` 3) one connection was lent 3
       credits, a second opened and got its reserved credit, and 4 credits
       stood against 3 free buffers.
     - serious
     - Every entry, CLOSED or not, counts its tail and its reserved buffer
       in U, so an open never needs the pool. Lending needs U >= 5, since
       the promised sum is two cycles old.
     - credit model and its ``U_OPEN_ENTRIES_ONLY`` fault copy, ``pool``
       (with every pool filled toward a withheld output, one more open gets
       its reserved credit and carries a packet, U counted from ``FREE``
       never falls below 2, and lending to idle entries stops with U from 2
       to 4)
   * - M2
     - A whole packet in flight when ``partner_up`` falls is discarded and
       its credit is cancelled by the sweep. With two sequence numbers, the
       next packet of the connection arrived in its place.
     - serious
     - The partner resends, in order and with new credits, every packet that
       the slice has not taken whole.
     - credit model (early run with two sequence numbers), ``partner`` (a
       packet cut after word 0, and one whose word 1 meets the fall of
       ``partner_up``, are sent again in order with new credits), ``pool``
       (partner resets just after word 1 with the queues moving)
   * - M3
     - An open and a delayed write raced for the one prefetched buffer with
       the free list down to its last buffer.
     - moderate
     - The model's arrival rule counts the open's claim. The RTL keeps one
       spare per pair for enqueues and gives the open a search result that
       no spare needs (see D1).
     - pipeline model, ``pool`` (opens and closes between the enqueue
       writes of a stream with the pool full, at varying gaps). The
       testbench cannot place an open in the cycle of an enqueue or see the
       free list at its last buffer, so the exact race is not reached.


Points found while the specification was written
================================================

These points were found by reasoning while the specification was written.
P1 to P5 and P7 are settled by the RTL as built, and the specification now
states its behaviour. P6 is settled by a rule of the specification that no
model run covers. The ``partner`` run works the rule through for the bench's
partner model.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The partner sends a configuration packet with kind 1. It is dropped as
       malformed, no response is sent, and the configuration credit, which is
       reissued only after a response, is gone until ``partner_up`` falls and
       rises again.
     - moderate
     - The configuration credit is issued again when a configuration packet
       is dropped as malformed.
     - ``errors`` sends one on every link, and the link partner fails the
       run unless the configuration credit comes back 4 cycles after word 1
       of the packet, the latency given in Noosa-EXP ports and registers,
       Link protocol. The planted fault ``malformed_config_credit``, in which
       the ingress reports only well-formed configuration packets to the
       queue manager, fails ``errors`` on every link at both levels (run
       016-eco1-bench).
   * - P2
     - With ``CONNECTIONS`` = 32 and ``HELD_MAX`` = 24, 20 connections hold 24
       packets each toward a blocked output (500 buffers promised). Twelve
       further opens each need a tail buffer and a reserved buffer, and the
       free list runs empty before the last of them.
     - minor
     - Settled by the fix of M1, since CLOSED entries keep their
       reservation.
     - ``pool`` (every entry but one filled toward a withheld output, then
       the last one opened at the chosen ``CONNECTIONS``)
   * - P3
     - A ``CONN`` write with [15] = 0, or to an address from ``CONNECTIONS``
       to 0x1F, changes nothing, but the value it leaves in ``STATUS[0]``,
       and so the response status, is not fixed. A read of ``SOFT_RESET`` is
       not fixed either.
     - minor
     - Both writes clear ``STATUS[0]`` (status OK), and ``SOFT_RESET`` reads
       0.
     - ``config`` (a write with [15] = 0 is not answered as a bad
       request), ``pool`` (a write beyond the table is answered OK and the
       entry reads 0). ``reset_soft`` reads ``SOFT_RESET`` from every link
       after power-on and after each soft reset, and from the seven other
       links while each soft reset goes in. Every read must give 0 with
       status OK, or be lost to the reset when it still waits in the
       configuration unit (1 answered and 6 lost at the idle soft reset,
       run 015-review-bench).
   * - P4
     - After a soft reset or a loss of lock, ``PLL_CTRL`` can read 0x0009
       while the reference-domain registers still hold the value written
       before.
     - minor
     - ``PLL_CTRL`` reads a core-side copy that is loaded from the
       reference-domain registers whenever no handshake is busy, so it reads
       0x0009 for one cycle after a core reset. The copy takes the registers
       without a synchronizer, relying on them being still while no
       handshake is busy. That path has no proof or assertion yet.
     - ``config`` (0x0009 after power-on), ``reset_pin`` (0x0009 after a
       pin reset), ``reset_soft`` (the written value after a soft reset)
   * - P5
     - The number of transmit credits that a partner returns after ``up``
       rises has no stated bound, so the width of the slice's transmit credit
       counter is not fixed.
     - minor
     - The counter is 8 bits, and the partner must never hold more than 255
       transmit credits for the slice.
     - ``withhold``
   * - P6
     - The partner resets while its own open (request or response) or EOC is
       in flight. Afterwards it and the slice disagree on the tag's state,
       and a second open of the tag is refused.
     - moderate
     - After its own reset the partner reads back every ``CONN`` register
       and treats an entry that is OPEN or CLOSING as its own open or
       closing tag.
     - ``partner``: partner 0 resets right after word 1 of its open of
       entry 9 (for 40 cycles, so the response waits in the egress), then
       right after word 1 of the EOC that closes it, and each time forgets
       its entry table. It keeps the credits that arrive
       until it has read back all 32 ``CONN`` registers. After the first
       reset the response (status OK) comes before the configuration
       credit, entry 9 reads OPEN and is taken over, carries 20 packets,
       closes and opens again with the same tag. After the second, with the
       EOC kept queued behind packets to a withheld output, entry 9 reads
       CLOSING, no credit for its tag arrives, and once the output runs the
       entry closes and the tag opens again. An egress that drops a held
       response while ``partner_up`` is low
       (tests/faults/response_lost_on_partner_reset.patch, not a sign-off
       fault) fails the run with no response to the open. No model run
       covers it.
   * - P7
     - What a ``CONN`` read returns for a CLOSED entry was not fixed.
     - minor
     - A CLOSED entry reads the tag and destination of its last open, and
       0 after a core reset.
     - ``config`` (every entry read after reset). ``withhold`` and ``pool``
       check only the state bits after an EOC has left, not the tag and
       destination.


Points open in the specification
================================

The protocol models' decisions are rules of the specification. Where the RTL
as built differs from them, the specification states what the RTL does, and
the difference is listed here, with the model run, assertion or test that
now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 24 20

   * - ID
     - Difference
     - Severity
     - Proposed fix
     - Test or run
   * - D1
     - The RTL takes the tail of an OPENING connection from the search
       result of a pair whose spare is valid and not taken in that cycle,
       and writes it to head and tail one edge later. Since commit 1fcf032
       a response that leaves before that write is kept on record until the
       next accepted open, and the entry becomes OPEN one edge after the
       tail write. Before it, such an entry stayed OPENING until the slice
       sent another configuration response. The pipeline model now
       allocates the tail and keeps the response as the RTL does. It sends
       only the open's own response, whereas in the RTL any configuration
       response sets the record.
     - moderate
     - Done. The pipeline model holds the move to OPEN until the tail write
       and checks it with the invariants ``OPEN only with the tail
       written``, ``OPEN only after the response`` and ``response kept
       until OPEN``. The fault switches ``EARLY_OPEN_RESPONSE`` (the entry
       takes the response before the tail write) and
       ``FORGET_EARLY_RESPONSE`` (the RTL before commit 1fcf032) each make
       it fail. The specification and the port notes state both orders.
     - pipeline model (``make model`` on commit abb4247, no error in
       74,630 states, both fault copies stop on the invariant named).
       ``pool`` opens the last entry of each slice while the pool is full
       (``FREE`` 3 or 4), releases the withheld output while the open is
       answered, and checks that the entry takes credits, delivers three
       packets and reads open. It does not reach the difference: lending
       always leaves the closed entry's two buffers in the free list beside
       the two spares, so the tail is taken within three cycles of the
       write, and the response follows about ten cycles after it. With the
       hold undone (tests/faults/d1_early_response.patch, a planted copy of
       the RTL before commit 1fcf032) every bench run still passes, so no
       bench run covers the fix, and the patch is not a sign-off fault. The
       pipeline model's fault ``FORGET_EARLY_RESPONSE`` is the check that
       fails on the old behaviour. ``churn`` opens under traffic without
       emptying the pool, so it does not reach a response that leaves before
       the tail write either.
   * - D2
     - The model frees the EOC's buffer and the tail, and closes the entry,
       at one edge. The RTL frees the buffer and closes the entry at G+3 and
       frees the tail at G+4, through a free port that takes one buffer per
       cycle. A dequeue free at G+4 would be lost, which the allocator's rule
       against grants in consecutive cycles prevents.
     - minor
     - Assert that a dequeue free never meets a tail free, and model the
       one-edge delay. The assertion is written; the pipeline model still
       frees the buffer and the tail at one edge.
     - pipeline model, ``churn``. The assertion ``a_free_single`` in the
       queue manager fails when a dequeue free and a tail free come in the
       same cycle. Every assertion of the queue manager is held off until
       the slice's reset input has been low at a clock edge and is high
       again, so a gate-level run that starts from random states cannot
       trip it before the reset has acted. The 48 gate-level runs on the
       top's synthesized netlist, with the slices as RTL, pass. The planted
       fault ``late_tail_free``, which frees the tail one cycle later, fails
       the bench on this assertion at both levels.
   * - D3
     - The RTL keeps one spare per pair, and an enqueue takes the spare of
       pair 0 unless it has none. The pipeline model now has both spares,
       the enqueue's choice between them, the spare taken in the first
       cycle of the write even when the write waits, and the reload at the
       edge that takes a spare or at the first edge at which its pair has a
       free buffer. An enqueue with neither spare valid is an error in the
       model. The RTL has no check for it and would take the stale spare of
       pair 1, relying on the credit rule alone.
     - minor
     - Done. The model has two spares (commit abb4247). Its state count
       rose from 51,157 to 74,630, and the run takes 12 s against the limit
       of 300 s.
     - pipeline model (``make model`` on commit abb4247, no error). No
       bench run aims at the choice of spare or at an enqueue with neither
       spare valid.
   * - D4
     - The model requires that a held write is never met by a second read of
       its pair, and that the RTL asserts it. If the case arose, the SRAM
       enable would write the held packet at the read address.
     - moderate
     - Add the assertion in the queue manager.
     - The assertion ``a_held_write_alone`` in the queue manager fails when a
       held write and a read of the same pair come in the same cycle. It is
       held off until the reset has acted, as for D2. The planted fault
       ``late_held_write``, which holds a deferred write for a second cycle,
       fails the bench on this assertion at both levels.

Surviving mutants
=================

The sign-off command's mutant draws of run 010-release left four mutants
alive at each level. Three got a new check in the testbench where the
specification gives behaviour that the mutant breaks, and two of those are
now caught at the top. In release run 012-release-1.0 the top catches 28 of
30 and 19 of 20, and the slice 26 of 30 and 20 of 20. The top's draw on the
bench of run 017-review-followup catches 28 of 30 and 20 of 20, with the
free list's node mutant caught by ``pool``. The draws of the ECO 1
configurations take the patched RTL: the first whole run of ``top_eco1``
left bit 15 of ``bad_count`` stuck at 0 in slice 5 alive, since the ECO
bench set the top bit of ``BAD`` in even slices only. The ECO bench now sets
the top bit of both error counters in every slice, and that draw catches 28
of 30 and 20 of 20 (run 018-function-checks). The survivors below
behave as the correct design does at the ports, or are seen only by an
assertion, which the mutant draw does not run, and are listed with the
reason. The level and the line of RTL name each one.

.. list-table::
   :header-rows: 1
   :widths: 8 34 30 28

   * - Level
     - Mutant
     - Why the bench missed it
     - Test now, or reason for none
   * - top
     - ``noosa_top.sv`` (``u_pll`` connection): bit 1 of the PLL trim stuck
       at 1 on the ``TRIM`` pin
     - The bench read ``PLL_CTRL`` back from the core-side copy only.
     - ``config``, ``reset_pin``, ``reset_soft`` and ``reset_lock`` compare
       the ``DIV``, ``TRIM`` and ``BYPASS`` controls at the PLL's pins, as
       its behavioural model shows them to the testbench, with each read of
       ``PLL_CTRL``. The mutant, applied by hand, fails ``config``,
       ``reset_pin`` and ``reset_lock``.
   * - top
     - ``noosa_slice.sv`` (``bad_count``): bit 15 of the counting path
       stuck at 0, in slice 5
     - No run counted more than 32,767 bad packets.
     - ``errors`` carries every slice's ``BAD`` counter to 0x8001 and reads
       it back. The mutant, applied by hand, fails on link 5. The run grew
       from 0.6 s to about 15 s, so the bench's twelve runs took 35.2 s of
       simulation against the 40 s allowed (top level, ``--only
       design,bench`` at commit a61f81b).
   * - top
     - ``noosa_qm.sv`` free list: the clear decode of one buffer inverted
       (slice 5); one search bit stuck at 0 (slice 0); one node of the
       search tree stuck at 0 (slice 7)
     - The decode mutant clears a second bit of the bitmap with each
       buffer taken. The two search mutants leave buffers set in the bitmap
       that the search never returns. The lending rule keeps at least two
       buffers unpromised, so at most 510 of the 512 are ever needed and the
       pool never runs short. ``FREE`` counts apart from the bitmap and
       still reads correctly.
     - For the decode and search bit mutants, none that the mutant check
       can see, and the node mutant is caught by ``pool`` (see below). The
       queue manager asserts that the bitmaps and the valid spares hold as
       many buffers as ``FREE`` counts (``a_free_count``), and that each
       pair's search gives its
       lowest free buffer (``a_search_lowest``). The count cannot see the
       two search mutants, because the hidden buffers stay in the bitmap.
       The decode mutant and the search bit mutant, planted in every slice
       as the faults ``clear_decode_inverted`` and ``search_bit_stuck``,
       fail the bench on these assertions at both levels. The sign-off command
       draws its mutants from the RTL with the assertions removed, so all
       three survived the release draw (top, 28 of 30 and 19 of 20). The
       search bit fault was caught only in ``uniform`` and only in slice 5.

       Worked case at the ports. The decode mutant (bit 63 of one pair)
       loses its buffer at the first take from the pair, the search bit
       mutant (buffer 96 of pair 1) hides one buffer while buffer 97 is
       taken, and the node mutant (buffers 138 and 139 of pair 1) hides two
       for good. Call the hidden count h.

       1. An entry holds its tail and its queued packets, or nothing when
          CLOSED, so it holds at most its term of the promised sum (2 with
          nothing held, else held + 1).
       2. A lend needs the sum two cycles old to be at most 507. Each lend
          adds at most 1 and comes at most once a cycle, so the true sum is
          at most 510, and so is the number of buffers held.
       3. Before an arrival its own lent credit is still in the sum, so at
          most 509 buffers are held and ``FREE`` - h >= 3 - h buffers are
          free. For h <= 2 at least one of them is a spare, which the
          arrival takes.
       4. At an open the entry is CLOSED and counts 2, so at most 508 are
          held and the bitmap holds ``FREE`` - 2 - h >= 2 - h buffers
          beside the two spares. For h = 1 the open finds its tail at once.
       5. Which buffer is used is seen at no port, and ``FREE`` is a
          counter that no mutant touches.

       So no port can see the decode and search bit mutants. The node
       mutant can leave no buffer for an open when the true sum stands at
       510 with every lent credit spent and the target as the only CLOSED
       entry. ``FREE`` is then 4, and with the two hidden buffers the open
       finds none only if the other two are the spares, one in each pair.
       An enqueue takes the spare of pair 0 first, so a plain fill leaves
       the free buffers in pair 1, where the search still returns one. With
       the mutant applied by hand in slice 7, the opens of ``pool`` at a
       full pool saw ``FREE`` from 5 to 17 there, and each time pair 0 was
       empty and pair 1 held a visible buffer beside its spare.

       ``pool`` now builds the case on every slice (``pool_limit_open``).
       The target is opened toward its own output while the pool is nearly
       empty, so its tail comes from pair 0, and the response is held in
       that output's egress, so the entry takes no lent credit while the
       other entries fill toward the withheld output. Entry 0 then gives up
       its held credits with an EOC that waits behind that output, and the
       others take them back in one run of lends, which stops at U = 2.
       Released, the response lets the target take its reserved credit,
       and its EOC on that credit returns one buffer to each pair. The run
       checks ``FREE`` 4 and U = 2 at the ports, reopens the target with
       the output still withheld and requires its packet within 300 cycles
       (Connections, credits and lending: an OPEN entry with nothing held
       may always get a credit). With the node mutant applied by hand in
       slice 7 the run fails there (link 7 delivers 0 packets) at both
       reference periods, and the sign-off command's draw catches mutant 98
       (run 017-review-followup).
   * - slice
     - ``noosa_qm.sv`` (connection table): the reset term of the
       destination write of entry 15 stuck at 1
     - The drawn mutant is not a lost reset. The sign-off command's
       mutated netlist (mutant 30 of the slice's draw) forces ``rst_n`` to 1
       in the write enable of entry 15's destination, so that an open write
       to ``CONN`` 15 presented in a cycle in which the slice's reset is low
       still takes its destination. The configuration unit is held in the
       same core reset, and its write strobe is low one cycle after the
       reset asserts, so only a write on the bus in the first cycle of a
       core reset shows the mutant. No run asserts the reset in that cycle.
     - ``reset_pin`` opens entries 4 to 31 of every link toward output 7
       under the traffic and closes each again with an EOC, so every
       destination bit of those entries is 1. After the pin reset in
       mid-traffic it reads ``CONN`` 0 to 31 of every slice and expects 0,
       and ``reset_pin``, ``reset_soft`` and ``reset_lock`` read entries 0
       to 3 after each reset. With the reset of every entry's destination
       removed by hand, all three runs fail, and with only bit 2 of entry 17
       left without reset, ``reset_pin`` fails (``CONN`` 17 reads 0x1000).
       The drawn mutant survives these reads (release record, slice
       mutants, and ``reset_pin`` run alone with it: entries 0 to 31 read
       0). ``reset_pin`` now also drops ``rst_n`` so that slice 0 first
       samples its reset on the edge that takes an open of ``CONN`` 15
       toward output 7, and then reads the entry back as 0. A watcher on
       the slice's ports, kept out of the bench, saw the reset land on that
       edge at reference periods of 7, 10 and 13 ns. The mutant still
       survives it (run 015-review-bench), and no port can see it. The
       slice's ``rst_n`` comes from a register behind the two-flop core
       reset synchronizer, so it is low for at least two edges. The
       configuration unit is reset at the first of them, so ``cfg_sel`` is
       low at the second, and that edge clears the destination that the
       mutant wrote. A bench of the top cannot make a reset one edge long,
       and the bench may not drive the slice's ``rst_n``.
   * - slice
     - ``noosa_qm.sv`` (connection state): an open that checks the state of
       entry i^1 in place of entry i while its tail buffer is allocated
     - The term acts only when a configuration response leaves during the
       2 or 3 cycles of an open's tail allocation. One configuration packet
       per link is in flight, and its response comes about ten cycles after
       the write, so the two never meet (2,743 open-pending cycles and 2,232
       responses in ``pool``, none together).
     - None: the mutant is equivalent under the link protocol. The term
       would act only for a partner that sends a configuration packet
       without a credit.
   * - slice
     - ``noosa_sched.sv`` (pending queue): the write select of slot 2 stuck
       at 1
     - A push never meets a full queue without a pop, so slot 2 is written
       only while it holds nothing valid. A shadow queue over all twelve
       runs never differed (166,543 full cycles in ``uniform``). The same
       fault on slot 0 or 1 fails four and three runs.
     - None: the compare for the last slot is redundant.
   * - slice
     - ``clock_gate.sv``: the test enable of one egress slot's clock gate
       stuck at 0
     - ``test_mode`` is 0 in every functional run, so the enable is 0
       either way, and the RTL has no scan path to observe.
     - None in the bench. Test mode is exercised only by the scan shift
       simulation on the layouts, which does not cover this RTL mutant.


Review of release 1.0
=====================

Release 1.0 was reviewed after its sign-off, against its constraints, its
make targets and its run records. The findings below are settled in release
1.1 without a change of the RTL or of the released databases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The ``errors`` run printed whether the configuration credit came back
       after a malformed configuration packet, and failed in neither case.
     - moderate
     - The run now fails without the credit (row P1).
     - Row P1: ``errors`` at both levels, and the planted fault
       ``malformed_config_credit`` (run 016-eco1-bench).
   * - F2
     - No run read ``SOFT_RESET``, none measured the lead of ``port_en``
       over the soft reset request, and no run reset a partner with its own
       open or EOC in flight.
     - moderate
     - ``reset_soft`` reads ``SOFT_RESET`` and counts the core cycles from
       the fall of ``up`` to the core reset. ``partner`` resets partner 0
       after its open and after its EOC (rows P3, S3 and P6).
     - Runs ``reset_soft`` and ``partner`` at both levels (runs
       015-review-bench and 017-review-followup), and the planted faults
       ``response_lost_on_partner_reset`` and ``short_quiesce``, the second
       caught at the slice level only. The lead over the request itself is
       still not seen at any port (row S3).
   * - F3
     - Surviving mutants: the slice's reset term of entry 15's destination
       write, and the top's free-list search.
     - minor
     - ``reset_pin`` times a pin reset onto the edge at which an open of
       ``CONN`` 15 reaches the slice. The top's search mutants are worked
       through in the mutant table.
     - Run 015-review-bench: slice mutant 30 still survives and is shown
       unobservable at the ports. Top mutants 15 and 16 are shown
       unobservable. Run 017-review-followup: ``pool`` opens at the lending
       limit with the output withheld, and catches top mutant 98 (mutant
       table, section Surviving mutants).
   * - F4
     - ``make views`` wrote the typical and fast timing models, the SDC of
       each mode and the netlists with supply pins of both levels, and read
       none of them back. A model with an arc missing, constraints on an
       object that the netlist does not have, or a cell with a supply pin
       open or on the wrong supply would have been handed off unseen.
     - moderate
     - Each of these views has a read-back of its own in ``make views``.
       The typical and fast models are linked and timed at their corner and
       must give the slow model's pins and arcs. Each SDC is read on the
       timing netlist and fails on any warning of the read, but the two on
       ``u_pll/LOCK`` that the PLL's views cause, and on any port without a
       delay beyond the forwarded clocks and the asynchronous inputs. Every
       supply pin of the supply-pin netlists must be on the block's supply
       of its own name. The SDC's environment and the cell count of the
       supply-pin netlist are still not checked (integration notes, Reading
       the views back).
     - run 013-views-readback: every read-back passes on the 1.0 views, and
       ``make views-check-fault`` plants a fast model without one arc,
       constraints on a missing port and the PLL's ``VDDPLL`` on ``VDD``,
       each failed by its read-back
   * - F5
     - The scan shift target for the top's RTL, which shifts chains 0 to 15
       through it with the slice netlist in each of its eight places, exits
       1 on the released RTL, although its 16 chains pass and it prints
       ``SCAN PASS``, because the top's latency assertions of R8 fire while
       random scan data moves through the slices. It is not part of ``make
       signoff``, and the scan shift guide listed it as a target.
     - minor
     - Removed, with the chain count and the RTL probe that only it used in
       the top's scan bench, the bench parameters of the simulation recipe
       and every mention in the documents. The target served only while the
       top's chains were not stitched, and ``make scan-shift`` runs all 18
       chains through the layouts' netlists. Passing it without touching
       the RTL would need the bench to switch off the design's assertions
       during the shift, and would cover nothing that ``make scan-shift``
       does not.
     - ``make scan-shift`` and ``make scan-shift-fault`` on the rebuilt top
       (run top-11-lock-exceptions): every chain at its length, ``LOCK``
       177 and ``soft_reset_active`` 2,211 edges each way, every seeded
       fault caught.
   * - F6
     - The top's constraints carry a bound and a hold false path from
       ``u_pll/LOCK``, and the PLL's views give the pin no timing arc. The
       hold false path draws STA-1554 (no path can start at the pin) at
       every stage that reads the constraints, constrains nothing, and no
       check failed on it. The bound was taken to be void as well, but with
       it both the layout tool and the sign-off timer start paths at the pin
       and time them, and without it the top's placement changes.
     - minor
     - The hold false path is removed and the bound kept, each with its
       reason in the specification (Timing exceptions). ``make sdc-check``
       reads both levels' constraints on their synthesized netlists in
       every mode and fails on STA-1554. CI runs it, with ``make
       sdc-check-fault``, which passes only when the check fails on a copy
       of the constraints with the hold false path planted again.
     - Run top-11-lock-exceptions: the top rebuilt from synthesis gives
       ``6_final.def`` and ``6_final.odb`` equal to run 012-release-1.0 and a
       GDS digest, write times zeroed, equal to its. The check fails on the
       release 1.0 constraints and on the planted copy. Sign-off timing,
       crossings and sdc pass (PARTIAL, 9 checks), with setup +30.4 ps and
       hold +7.6 ps.


Partner reset of one cycle
==========================

Release 1.1 loaded a receive credit at the edge E that first samples
``partner_up`` low, since the credit register acted on the registered copy of
``partner_up``. No document gives ``partner_up`` a minimum low time, and after
a low time of one cycle ``partner_up`` is high again in the cycle after E, so
the partner kept that credit while the slice had cancelled it. Release 1.2
settles it with ECO 2 (specification, ECO 2: receive credits after a partner
reset).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - ``partner_up`` low for one cycle with a connection credit due in the
       cycle after E: the last packet sent on the held credits was dropped
       and ``UNKNOWN`` read 1. With the configuration credit due then, the
       partner held two configuration credits.
     - major
     - The credit register loads only at an edge that samples the
       ``partner_up`` port high. The ingress's word count and acceptance,
       which also act on the registered copy, take exactly the words driven
       while ``partner_up`` is high, and were left as they are.
     - ``partner`` at both ECO 2 levels, with resets of one cycle also drawn
       in ``churn``, ``partner`` and ``pool``, and the planted fault
       ``unmended_credit`` (run 024-release-1.2).

The cases have these limits:

* No credit is driven in cycle E on the mended design, so there the
  placement is shown by the partner model's conditions alone. The same cases
  show the credit in cycle E on the release 1.1 register (the planted fault).
* The case with word 0 in cycle E sends that word while the partner holds no
  credit, since none can be held then, and sends word 1 on the first new
  credit. It shows that the ingress frames the packet from that word. The
  documents do not say whether a credit must be held at word 0.
