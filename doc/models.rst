Protocol models
===============

The receive credit protocol, the slot reservation between scheduler, allocator
and egress, and the queue manager's enqueue and dequeue pipeline are checked by
two Murphi models in ``model/protocol``. They are explicit-state models at the
smallest size at which requests collide, and each checks ownership, data, order
and progress. ``make model`` builds both with rumur, compiles the generated
verifiers with ``cc -O2 -mcx16`` and runs them with 4 threads in
``build/model``. It fails on any error, and on a run longer than five minutes.
It is not part of CI.

Credit and reservation model
----------------------------

``credit.m`` is a message-level model of slice 0, its link partner, a second
source (slice 1) and two outputs. Every rule is one message or one decision, and
rules interleave freely, so it covers every order of events rather than one
timing.

The slice holds the connection table (CLOSED, OPENING, OPEN, CLOSING), the
per-connection queue, the issued and queued counts, the free count and the
unpromised count U. It issues a receive credit to an OPEN connection whose held
count is below 1, or, if U is above 0, below ``HELD_MAX``. An EOC is queued like
data, sets issued to 0 and moves the entry to CLOSING. When the EOC leaves the
slice, its buffer and the tail are freed and the entry is CLOSED. A dropped
packet returns its credit.

The partner keeps per tag a state, a credit count and a sequence number. It
sends a packet only with a credit of its tag and discards credits for a tag from
its EOC until the OK response to a new open. Configuration opens travel on the
one config credit, and the slice answers each with a response that the egress
sends ahead of buffered packets. OPENING becomes OPEN when that response leaves.

The scheduler queues requests in a FIFO per output, and the allocator grants a
request when the source's reserved slot at that output is empty or a shared slot
is free. Egress 0 sends on the partner's link against transmit credits and
returns each slot. Egress 1 has no link and frees its slots at any time.

Two ordered channels join slice and partner. Receive credits, responses and
transmitted packets share the channel to the partner in the order the slice sent
them. Packets and open requests share the channel to the slice.

Resets are modelled as follows:

* A partner reset (``partner_up`` low) flushes both channels, clears the
  partner's credits and the slice's transmit credits, and makes the slice cancel
  every issued credit in one sweep before it issues another. Queued packets and
  open connections survive.
* A core reset (``up`` low) closes every connection and empties every queue,
  FIFO and egress. The partner clears its credit state and its tag table while
  ``up`` is low, and returns its full transmit credit count after ``up`` rises.

.. list-table:: Credit model sizes
   :header-rows: 1

   * - constant
     - value
     - note
   * - ``ENTRIES``, ``TAGS``
     - 2, 2
     - scalarsets, checked under symmetry
   * - ``SOURCES``, ``OUTPUTS``
     - 2, 2
     - slice 1 requests output 0 only
   * - ``POOL``
     - 5
     - packet buffers
   * - ``HELD_MAX``
     - 3
     - U limits lending to 2 first
   * - ``SHARED``
     - 1
     - shared slots per output, plus one reserved slot per source
   * - ``PENDING_MAX``
     - 2
     - slice 0 requests per output (1 for slice 1)
   * - ``TX_CREDITS``
     - 1
     - partner receive buffer
   * - ``TO_PARTNER_DEPTH``, ``TO_SLICE_DEPTH``
     - 2, 2
     - a full channel holds its sender back
   * - ``SEQUENCES``
     - 1
     - see what the models leave out

The invariants are: free plus queued plus tails equals ``POOL``, the free count
covers every issued credit, held never exceeds ``HELD_MAX``, no egress holds more
than its slots, shared use never exceeds ``SHARED``, the request FIFOs match the
pending counts, and at most one config credit, request or pending response
exists. While both links are up, transmit credits are conserved. An error is
raised for a message that its receiver's state does not expect, for example a
packet on a tag that is not OPEN, a packet without a credit, a credit for a tag
that the partner never opened, a second config credit or a response without an
open.

Progress is checked with a drain ghost. A rule may set ``draining`` in any
state. While it is set the partner starts nothing new and no reset is taken.
Every other rule then removes work or is bounded (credits up to ``HELD_MAX``, one
config credit, the channel contents), so every draining run ends. The run must
end in the "drain done" rule, which needs every queue, FIFO, egress and open to
be finished. A run that ends anywhere else is a state without enabled rules, and
the verifier reports it as a deadlock.

Queue manager pipeline model
----------------------------

``qm_pipeline.m`` is a cycle model. One rule is one clock edge, chosen among the
inputs of that cycle: a word 1 registered for a connection (data or EOC), a
grant for a connection, an open write, and word 1 of the open's response
leaving the egress. Word 1 comes at most every second cycle, and so do grants.
A grant names a connection that has a written packet not yet granted, which
stands for the scheduler's rule that a packet is requested only after its
enqueue write. An open is taken only for a CLOSED entry while no tail
allocation is under way and no response is due, which stands for the
refusal of such opens and for the one configuration credit. The response may
leave in any cycle after its open is accepted. In the RTL it takes about ten
cycles, and the freedom of the model covers the case in which the allocation
waits for a free buffer and the response leaves first.

The model holds the head and tail tables, the packet count per connection, the
payload and link entry of each buffer, the free bitmap, one spare per pair,
the open's allocation registers (pending, connection, write and tail), the
record of a response, and the pipeline registers: the input register, the
holding register for a delayed write, the slice grant register and the read
address register. Buffer ``p`` is in pair ``p mod 2``. Every rule takes its
decisions from the values before the edge, as the RTL does.

The pipeline follows these rules:

* The read of the head's pair happens in the cycle after the slice grant
  register (cycle 0 of the read). At the edge that ends it, the head becomes the
  link entry's next pointer, the count drops and the buffer returns to the
  bitmap. A second grant of the same connection two cycles later reads the new
  head.
* An enqueue takes the spare of pair 0, or that of pair 1 when pair 0 has
  none, as the new tail in the cycle after its word 1 is registered. The write
  goes to the old tail in that cycle, payload and link entry together. If a
  read of the same pair happens in that cycle, the write waits one cycle in
  the holding register, with the old tail and the next pointer it was given.
  The spare is taken and the packet counted in the first cycle either way.
* Each cycle the bitmap half of each pair is searched for its lowest free
  buffer. A spare reloads from that search at the edge that takes it, or at
  the first edge at which its pair has a free buffer.
* An open takes the search result of a pair whose spare is valid and not taken
  in that cycle, pair 0 first, and writes it to head and tail one edge later.
  The allocation starts one cycle after the open is accepted at the earliest.
* The entry becomes OPEN at the edge that ends the cycle of its response if the
  tail is written by then. A response that leaves earlier is kept on record
  until the next accepted open, and the entry becomes OPEN one edge after the
  tail write.
* The dequeue of an EOC frees its buffer and the tail at the same edge and
  closes the connection.

A packet may arrive only while the free buffers, spares included, exceed the
buffers already claimed by a registered packet and by an open whose tail is
not yet taken. That stands for the credit rule, which the credit model checks.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - constant
     - value
   * - ``BUFFERS``
     - 4, in 2 pairs
   * - ``CONNECTIONS``
     - 2
   * - ``SEQUENCES``
     - 3

The invariants are:

* every buffer is owned by exactly one of the bitmap, a spare, the open's tail
  register, a queue and a tail,
* each queue holds its packets in sequence order with an empty tail, a held
  packet counting as written to its buffer,
* free buffers hold no packet,
* granted packets never exceed written ones,
* no entry is OPEN while its tail is unwritten (``OPEN only with the tail
  written``),
* no entry is OPEN before its response has left (``OPEN only after the
  response``),
* an entry that is still OPENING after its response has left and its tail is
  written has the response on record (``response kept until OPEN``).

Errors are raised for a read of a buffer without a packet, a read that is not
the head, a packet out of order, a write into a full tail, an enqueue without
a spare, a held write that meets a second read of its pair, and a buffer freed
twice. The liveness property states that from every state the pipeline can
drain with every open completed.

Running the models
------------------

``make model`` runs both models and then one copy of a model per fault switch,
each with its switch set true. Every copy must stop on an error with a trace,
so you can see that the checks find the fault. The logs are in ``build/model``
(``credit.log``, ``qm_pipeline.log`` and ``MODEL.SWITCH.fault.log``).

.. list-table:: Fault switches
   :header-rows: 1

   * - model
     - switch
     - fault
     - error reported
   * - credit
     - ``NO_EOC_DISCARD``
     - the partner keeps credits that arrive after its EOC
     - packet without a receive credit
   * - credit
     - ``NO_SLOT_CHECK``
     - the allocator and ``avail`` skip the reservation check
     - shared slots within the pool
   * - credit
     - ``U_OPEN_ENTRIES_ONLY``
     - U counts non-CLOSED entries only
     - free buffers cover issued credits
   * - qm_pipeline
     - ``WRITE_OTHER_BUFFER_ON_COLLISION``
     - on a pair collision the packet goes to the new tail
     - queue data in order
   * - qm_pipeline
     - ``EARLY_OPEN_RESPONSE``
     - the entry becomes OPEN at its response without waiting for the tail
       write
     - OPEN only with the tail written
   * - qm_pipeline
     - ``FORGET_EARLY_RESPONSE``
     - a response that leaves before the tail write is not kept, as in the
       RTL before the record was added
     - response kept until OPEN

Results
-------

Both models passed in the ``make model`` run on commit 8f4810e, with 4
threads. The whole target, with the six fault copies and the compilation of
every verifier, took 3 min 42 s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``credit.m``
     - 6,329,470
     - 37,267,106
     - 140 s
   * - ``qm_pipeline.m``
     - 74,630
     - 230,826
     - 12 s

Every fault copy stopped on the error listed above within a second. The credit
model is unchanged and explored the same states as before, in 97 s on a less
loaded machine. Most of the pipeline model's time goes to the liveness
property. With one prefetch register in place of the two spares and the
open's allocation registers, it explored 51,157 states.

What the models found
---------------------

U must count CLOSED entries. With U counted over non-CLOSED entries only,
lending can bring U down to 0 or 1, and an open then takes a tail and gives a
reserved credit that no free buffer backs. In the credit model (``POOL`` 5,
``HELD_MAX`` 3), one connection is lent 3 credits (U = 1), a second connection
opens (free 3) and is given its reserved credit, so 4 credits are issued
against 3 free buffers. Once the partner spends them, an enqueue finds no free
buffer. At full size the same happens as soon as lending brings U below 2 and
a connection opens.

A packet in flight when ``partner_up`` falls is lost. A whole packet that the
ingress has not taken is discarded, and the credit sweep cancels its credit. An
early run of the credit model with two sequence numbers showed the next packet
of that connection arriving in its place. The partner must therefore resend it.

An open and an enqueue can want a new buffer at the same edge. An earlier
version of the pipeline model, with one prefetch register, found the open and
a delayed write racing for it with the free list down to its last buffer. The
arrival rule of the model was corrected to count the open's claim. The RTL
avoids the race by giving the open a search result that no spare needs, and
the model now checks that allocation.

The response to an open must be kept when it leaves before the tail is
written. Without the record, the entry stays OPENING after its tail write.
The drain property does not catch this in the model, because the RTL moves
every waiting OPENING entry on any configuration response, and the next open
brings one. The invariant ``response kept until OPEN`` was added to catch it
at the edge where the record is lost. The RTL without the record would leave
the entry waiting for the next configuration response that the slice sends,
with no credit for its connection until then.

Rules for the specification
---------------------------

* U = 512 - sum over every entry i, CLOSED ones included, of
  (1 + max(held[i], 1)), where held[i] is 0 for a CLOSED entry. After a core
  reset U = 512 - 2 x ``CONNECTIONS``.
* A packet that the ingress has not taken whole when ``partner_up`` falls is
  discarded, and its credit is cancelled by the sweep. The partner resends it, in
  order, with new credits.
* The partner keeps discarding credits for a tag after a refused open of that
  tag, just as after its EOC.
* While ``up`` is low the partner counts every tag as closed and clears its
  discard state. ``rx_credit`` is held low during the reset, so no stale credit
  reaches it later.
* Receive credits, configuration responses and transmitted packets reach the
  partner in the order the slice sent them. The first credit of a newly opened
  tag therefore follows its OK response.
* The spare of each pair reloads at the edge that takes it, or at the first
  edge at which its pair has a free buffer, with the lowest-numbered buffer
  of its half of the bitmap. A buffer freed at an edge is in the bitmap after
  that edge.
* The tail of an OPENING connection is taken from the search result of a pair
  whose spare is valid and not taken in that cycle, and written to head and
  tail one edge later. The connection must not become OPEN before that write,
  and a response that leaves earlier must be kept until then.
* A held write is never met by a second read of its pair. The RTL should assert
  this, since it holds only while grants come at most every second cycle.

What the models leave out
-------------------------

* The credit model runs with one sequence number, so it does not check packet
  identity or order. A run with two sequence numbers did not finish within five
  minutes. The pipeline model checks data and order.
* Egress slots leave in any order, not in arrival order, and ``avail`` is taken
  from the current occupancy, not from a register.
* Cycle timing in the credit model (one request every second cycle, round
  robin, the config credit's priority, the allocator's rule against grants in
  consecutive cycles) is not modelled. The free interleaving covers every order
  but checks no fairness.
* Slice 1 requests output 0 only, with one pending request. Output 1 has no link
  and no transmit credits.
* The credit sweep after a partner reset is one step, not one entry per cycle.
* The partner does not drop ``partner_up`` while its own open (request or
  response) or EOC is in flight. If it did, the partner and the slice would
  disagree on the tag's state, and a second open is refused. This case is not
  covered, and the specification must say how the partner recovers, for example
  by reading back the CONN register after its reset.
* A soft reset is modelled as a core reset. Only CONN open writes are modelled
  among configuration requests.
* The pipeline model has no reset. It abstracts credits as a claim on free
  buffers and the scheduler and allocator as grants. A run with 6 buffers did
  not finish within four minutes.
* The pipeline model sends only the open's own response. In the RTL any
  configuration response of the slice, a refusal or a register access among
  them, sets the record and moves a waiting OPENING entry. A response lost
  to a partner reset, which leaves the entry OPENING until the next response,
  is not modelled.
* With 4 buffers each pair has two, so a spare and one search result are all
  that a pair can offer at once.
* An enqueue with neither spare valid raises an error in the model, and the
  arrival rule keeps it from happening. The RTL has no check for it and would
  take the stale spare of pair 1. It relies on the credit rule alone.
