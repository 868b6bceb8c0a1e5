-- Credit and reservation protocol

const
  ENTRIES: 2;
  TAGS: 2;
  SOURCES: 2;
  OUTPUTS: 2;
  POOL: 5;
  HELD_MAX: 3;
  SHARED: 1;
  PENDING_MAX: 2;
  OTHER_PENDING_MAX: 1;
  TX_CREDITS: 1;
  SEQUENCES: 1;
  SLOTS: SOURCES + SHARED;
  TO_PARTNER_DEPTH: 2;
  TO_SLICE_DEPTH: 2;

  -- U counts the reserve of every entry, CLOSED ones too, so that an open
  -- always finds its tail and reserved buffer. Set true to count non-CLOSED
  -- entries only: an open can then get a credit that no free buffer backs.
  U_OPEN_ENTRIES_ONLY: false;

  -- Deliberate faults, each shows a counterexample when set
  NO_EOC_DISCARD: false;
  NO_SLOT_CHECK: false;

type
  entry_t: scalarset(ENTRIES);
  tag_t: scalarset(TAGS);
  source_t: 0..SOURCES-1;
  output_t: 0..OUTPUTS-1;
  sequence_t: 0..SEQUENCES-1;
  held_t: 0..HELD_MAX;
  free_t: 0..POOL;

  conn_state_t: enum { CLOSED, OPENING, OPEN, CLOSING };
  kind_t: enum { DATA, EOC, BAD };

  packet_t: record
    kind: kind_t;
    sequence: sequence_t;
  end;

  entry_rec_t: record
    state: conn_state_t;
    tag: tag_t;
    dest: output_t;
    issued: held_t;
    queue: array [0..HELD_MAX-1] of packet_t;
    queued: held_t;
    requested: held_t;
    expect: sequence_t;
  end;

  -- slice to partner: receive credits and the transmit link
  up_kind_t: enum { CREDIT, CONFIG_CREDIT, RESPONSE_OK, RESPONSE_REFUSED, TX_PACKET };
  up_msg_t: record
    kind: up_kind_t;
    tag: tag_t;
  end;

  -- partner to slice: the receive link
  down_kind_t: enum { RX_DATA, RX_EOC, RX_BAD, RX_OPEN };
  down_msg_t: record
    kind: down_kind_t;
    tag: tag_t;
    sequence: sequence_t;
    entry: entry_t;
    dest: output_t;
  end;

  partner_state_t: enum { P_CLOSED, P_OPENING, P_OPEN, P_DISCARD };

var
  -- slice 0 queue manager
  up: boolean;
  conn: array [entry_t] of entry_rec_t;
  free_count: free_t;
  sweep_pending: boolean;
  config_credit_due: boolean;
  response_valid: boolean;
  response_ok: boolean;
  response_tag: tag_t;
  response_entry: entry_t;

  -- scheduler, allocator, egress
  request_fifo: array [output_t] of array [0..PENDING_MAX-1] of entry_t;
  pending: array [source_t] of array [output_t] of 0..PENDING_MAX;
  occupied: array [output_t] of array [source_t] of 0..SLOTS;
  tx_credit: 0..TX_CREDITS;

  -- link partner of slice 0
  partner_up: boolean;
  partner_state: array [tag_t] of partner_state_t;
  partner_credit: array [tag_t] of held_t;
  partner_sequence: array [tag_t] of sequence_t;
  partner_config_credit: boolean;
  partner_tx_return: 0..TX_CREDITS;

  -- channels
  to_partner: array [0..TO_PARTNER_DEPTH-1] of up_msg_t;
  to_partner_count: 0..TO_PARTNER_DEPTH;
  to_slice: array [0..TO_SLICE_DEPTH-1] of down_msg_t;
  to_slice_count: 0..TO_SLICE_DEPTH;

  -- progress check: no new work and no reset while set
  draining: boolean;

-- Functions

function held(i: entry_t): 0..2*HELD_MAX;
begin
  return conn[i].queued + conn[i].issued;
end;

function unpromised(): -30..POOL;
var sum: 0..30;
begin
  sum := 0;
  for i: entry_t do
    if conn[i].state != CLOSED then
      if held(i) > 1 then sum := sum + 1 + held(i); else sum := sum + 2; endif;
    elsif !U_OPEN_ENTRIES_ONLY then
      sum := sum + 2;
    endif;
  endfor;
  return POOL - sum;
end;

function shared_used(d: output_t): 0..SLOTS*SOURCES;
var sum: 0..SLOTS*SOURCES;
begin
  sum := 0;
  for s: source_t do
    if occupied[d][s] > 1 then sum := sum + occupied[d][s] - 1; endif;
  endfor;
  return sum;
end;

function slot_free(d: output_t; s: source_t): boolean;
begin
  return NO_SLOT_CHECK | occupied[d][s] = 0 | shared_used(d) < SHARED;
end;

function tag_in_use(t: tag_t): boolean;
begin
  return exists i: entry_t do conn[i].state != CLOSED & conn[i].tag = t endexists;
end;

procedure clear_entry(i: entry_t);
begin
  undefine conn[i];
  conn[i].state := CLOSED;
  conn[i].issued := 0;
  conn[i].queued := 0;
  conn[i].requested := 0;
end;

procedure send_up(k: up_kind_t);
begin
  if to_partner_count = TO_PARTNER_DEPTH then error "slice to partner channel full"; endif;
  to_partner[to_partner_count].kind := k;
  to_partner_count := to_partner_count + 1;
end;

procedure send_up_tag(k: up_kind_t; t: tag_t);
begin
  send_up(k);
  to_partner[to_partner_count - 1].tag := t;
end;

procedure send_down(m: down_msg_t);
begin
  if to_slice_count = TO_SLICE_DEPTH then error "partner to slice channel full"; endif;
  to_slice[to_slice_count] := m;
  to_slice_count := to_slice_count + 1;
end;

procedure pop_up();
begin
  for k := 0 to TO_PARTNER_DEPTH-2 do
    if k + 1 < to_partner_count then
      to_partner[k] := to_partner[k+1];
    else
      undefine to_partner[k];
    endif;
  endfor;
  undefine to_partner[TO_PARTNER_DEPTH-1];
  to_partner_count := to_partner_count - 1;
end;

procedure pop_down();
begin
  for k := 0 to TO_SLICE_DEPTH-2 do
    if k + 1 < to_slice_count then
      to_slice[k] := to_slice[k+1];
    else
      undefine to_slice[k];
    endif;
  endfor;
  undefine to_slice[TO_SLICE_DEPTH-1];
  to_slice_count := to_slice_count - 1;
end;

procedure flush_channels();
begin
  undefine to_partner;
  to_partner_count := 0;
  undefine to_slice;
  to_slice_count := 0;
end;

function egress_count(d: output_t): 0..SLOTS*SOURCES;
var count: 0..SLOTS*SOURCES;
begin
  count := 0;
  for s: source_t do count := count + occupied[d][s]; endfor;
  return count;
end;

procedure push_slot(d: output_t; s: source_t);
begin
  if egress_count(d) = SLOTS then error "egress slot overrun"; endif;
  occupied[d][s] := occupied[d][s] + 1;
end;


procedure reset_core();
begin
  up := false;
  for i: entry_t do clear_entry(i); endfor;
  free_count := POOL;
  sweep_pending := false;
  config_credit_due := false;
  response_valid := false;
  undefine response_ok;
  undefine response_tag;
  undefine response_entry;
  undefine request_fifo;
  for s: source_t do for d: output_t do
    pending[s][d] := 0;
    occupied[d][s] := 0;
  endfor; endfor;
  tx_credit := 0;
  flush_channels();

  -- the partner clears its credit state while up is low
  for t: tag_t do
    partner_state[t] := P_CLOSED;
    partner_credit[t] := 0;
    partner_sequence[t] := 0;
  endfor;
  partner_config_credit := false;
  partner_tx_return := 0;
end;

-- Start

startstate "reset"
  reset_core();
  up := true;
  partner_up := true;
  config_credit_due := true;
  partner_tx_return := TX_CREDITS;
  draining := false;
endstartstate;

-- Queue manager: receive credits

ruleset i: entry_t do
  rule "issue receive credit"
    up & partner_up & !sweep_pending & conn[i].state = OPEN & to_partner_count < TO_PARTNER_DEPTH &
    (held(i) < 1 | (unpromised() > 0 & held(i) < HELD_MAX))
  ==>
  begin
    conn[i].issued := conn[i].issued + 1;
    send_up_tag(CREDIT, conn[i].tag);
  endrule;
endruleset;

rule "issue config credit"
  up & partner_up & !sweep_pending & config_credit_due & to_partner_count < TO_PARTNER_DEPTH
==>
begin
  config_credit_due := false;
  send_up(CONFIG_CREDIT);
endrule;

rule "cancel credits after partner reset"
  sweep_pending
==>
begin
  for i: entry_t do conn[i].issued := 0; endfor;
  sweep_pending := false;
endrule;

-- Ingress and queue manager: receive link

rule "receive packet"
  up & partner_up & to_slice_count > 0
==>
var m: down_msg_t; i: entry_t; found: boolean; refused: boolean;
begin
  m := to_slice[0];
  pop_down();

  -- configuration open
  if m.kind = RX_OPEN then
    if response_valid then error "config packet while a response is pending"; endif;
    refused := conn[m.entry].state != CLOSED | tag_in_use(m.tag);
    if !refused then
      if free_count = 0 then error "no free buffer for the tail at open"; endif;
      free_count := free_count - 1;
      conn[m.entry].state := OPENING;
      conn[m.entry].tag := m.tag;
      conn[m.entry].dest := m.dest;
      conn[m.entry].expect := 0;
    endif;
    response_valid := true;
    response_ok := !refused;
    response_tag := m.tag;
    response_entry := m.entry;
    return;
  endif;

  found := false;
  for j: entry_t do
    if conn[j].state != CLOSED & conn[j].tag = m.tag then
      i := j;
      found := true;
    endif;
  endfor;
  if !found then error "packet on a tag that is not open"; endif;
  if conn[i].state != OPEN then error "packet on a tag that is not OPEN"; endif;
  if conn[i].issued = 0 then error "packet without a receive credit"; endif;
  conn[i].issued := conn[i].issued - 1;

  -- dropped packet returns its credit
  if m.kind = RX_BAD then return; endif;

  -- enqueue into the tail, take a new tail
  if free_count = 0 then error "no free buffer for the new tail"; endif;
  free_count := free_count - 1;
  conn[i].queue[conn[i].queued].sequence := m.sequence;
  if m.kind = RX_EOC then
    conn[i].queue[conn[i].queued].kind := EOC;
    conn[i].issued := 0;
    conn[i].state := CLOSING;
  else
    conn[i].queue[conn[i].queued].kind := DATA;
  endif;
  conn[i].queued := conn[i].queued + 1;
endrule;

-- Scheduler: requests

ruleset i: entry_t do
  rule "slice 0 request"
    up & (conn[i].state = OPEN | conn[i].state = CLOSING) &
    conn[i].requested < conn[i].queued &
    pending[0][conn[i].dest] < PENDING_MAX & slot_free(conn[i].dest, 0)
  ==>
  var d: output_t;
  begin
    d := conn[i].dest;
    request_fifo[d][pending[0][d]] := i;
    pending[0][d] := pending[0][d] + 1;
    conn[i].requested := conn[i].requested + 1;
  endrule;
endruleset;

-- Slice 1 sends to output 0 only, where the link can stall.
rule "slice 1 request"
  up & !draining & pending[1][0] < OTHER_PENDING_MAX & slot_free(0, 1)
==>
begin
  pending[1][0] := pending[1][0] + 1;
endrule;

-- Allocator grant, read, crossbar

ruleset s: source_t; d: output_t do
  rule "grant"
    up & pending[s][d] > 0 & slot_free(d, s)
  ==>
  var i: entry_t; p: packet_t;
  begin
    pending[s][d] := pending[s][d] - 1;
    if s = 1 then
      push_slot(d, s);
    else
      i := request_fifo[d][0];
      for k := 0 to PENDING_MAX-2 do
        if k + 1 < pending[0][d] + 1 then
          request_fifo[d][k] := request_fifo[d][k+1];
        else
          undefine request_fifo[d][k];
        endif;
      endfor;
      undefine request_fifo[d][PENDING_MAX-1];

      if conn[i].requested = 0 | conn[i].queued = 0 then error "grant for a connection without a request"; endif;
      if conn[i].dest != d then error "grant on the wrong output"; endif;
      p := conn[i].queue[0];
      for k := 0 to HELD_MAX-2 do
        if k + 1 < conn[i].queued then
          conn[i].queue[k] := conn[i].queue[k+1];
        else
          undefine conn[i].queue[k];
        endif;
      endfor;
      undefine conn[i].queue[HELD_MAX-1];
      conn[i].queued := conn[i].queued - 1;
      conn[i].requested := conn[i].requested - 1;
      free_count := free_count + 1;

      -- order per connection
      if p.kind = DATA then
        if p.sequence != conn[i].expect then error "packet out of order or lost"; endif;
        conn[i].expect := (conn[i].expect + 1) % SEQUENCES;
      endif;

      push_slot(d, s);

      -- EOC leaves: free the tail, close the entry
      if p.kind = EOC then
        if conn[i].queued != 0 then error "packets queued behind EOC"; endif;
        free_count := free_count + 1;
        clear_entry(i);
      endif;
    endif;
  endrule;
endruleset;

-- Egress

-- Slot order inside an egress is left free: any occupied slot may leave next.
rule "egress 0 sends response"
  up & partner_up & tx_credit > 0 & response_valid & to_partner_count < TO_PARTNER_DEPTH
==>
begin
  tx_credit := tx_credit - 1;
  if response_ok then
    send_up_tag(RESPONSE_OK, response_tag);
    conn[response_entry].state := OPEN;
  else
    send_up_tag(RESPONSE_REFUSED, response_tag);
  endif;
  config_credit_due := true;
  response_valid := false;
  undefine response_ok;
  undefine response_tag;
  undefine response_entry;
endrule;

ruleset s: source_t do
  rule "egress 0 sends packet"
    up & partner_up & tx_credit > 0 & !response_valid & occupied[0][s] > 0 &
    to_partner_count < TO_PARTNER_DEPTH
  ==>
  begin
    tx_credit := tx_credit - 1;
    send_up(TX_PACKET);
    occupied[0][s] := occupied[0][s] - 1;
  endrule;

  rule "egress 1 sends packet"
    up & occupied[1][s] > 0
  ==>
  begin
    occupied[1][s] := occupied[1][s] - 1;
  endrule;
endruleset;

-- Partner: receive credits, responses and packets

rule "partner receive"
  up & partner_up & to_partner_count > 0
==>
var m: up_msg_t;
begin
  m := to_partner[0];
  pop_up();
  switch m.kind
  case CREDIT:
    switch partner_state[m.tag]
    case P_OPEN:
      if partner_credit[m.tag] = HELD_MAX then error "partner credit above HELD_MAX"; endif;
      partner_credit[m.tag] := partner_credit[m.tag] + 1;
    case P_OPENING, P_DISCARD:
      if NO_EOC_DISCARD & partner_credit[m.tag] < HELD_MAX then
        partner_credit[m.tag] := partner_credit[m.tag] + 1;
      endif;
    else
      error "credit for a tag the partner never opened";
    endswitch;
  case CONFIG_CREDIT:
    if partner_config_credit then error "second config credit"; endif;
    partner_config_credit := true;
  case RESPONSE_OK, RESPONSE_REFUSED:
    if partner_state[m.tag] != P_OPENING then error "response without an open"; endif;
    if m.kind = RESPONSE_OK then
      partner_state[m.tag] := P_OPEN;
      if !NO_EOC_DISCARD then partner_credit[m.tag] := 0; endif;
      partner_sequence[m.tag] := 0;
    else
      partner_state[m.tag] := P_DISCARD;
    endif;
    if partner_tx_return = TX_CREDITS then error "transmit credit overrun"; endif;
    partner_tx_return := partner_tx_return + 1;
  case TX_PACKET:
    if partner_tx_return = TX_CREDITS then error "transmit credit overrun"; endif;
    partner_tx_return := partner_tx_return + 1;
  endswitch;
endrule;

rule "partner returns transmit credit"
  up & partner_up & partner_tx_return > 0
==>
begin
  if tx_credit = TX_CREDITS then error "transmit credit above the partner's count"; endif;
  partner_tx_return := partner_tx_return - 1;
  tx_credit := tx_credit + 1;
endrule;

-- Partner: send

ruleset t: tag_t; e: entry_t; d: output_t do
  rule "partner opens"
    up & partner_up & partner_config_credit & to_slice_count < TO_SLICE_DEPTH &
    (partner_state[t] = P_CLOSED | partner_state[t] = P_DISCARD) & !draining
  ==>
  var m: down_msg_t;
  begin
    partner_config_credit := false;
    partner_state[t] := P_OPENING;
    undefine m;
    m.kind := RX_OPEN;
    m.tag := t;
    m.entry := e;
    m.dest := d;
    send_down(m);
  endrule;
endruleset;

ruleset t: tag_t; k: down_kind_t do
  rule "partner sends"
    up & partner_up & k != RX_OPEN & partner_state[t] = P_OPEN & to_slice_count < TO_SLICE_DEPTH &
    partner_credit[t] > 0 & !draining
  ==>
  var m: down_msg_t;
  begin
    undefine m;
    m.kind := k;
    m.tag := t;
    partner_credit[t] := partner_credit[t] - 1;
    if k = RX_DATA then
      m.sequence := partner_sequence[t];
      partner_sequence[t] := (partner_sequence[t] + 1) % SEQUENCES;
    elsif k = RX_EOC then
      m.sequence := 0;
      partner_credit[t] := 0;
      partner_state[t] := P_DISCARD;
    else
      m.sequence := 0;
    endif;
    send_down(m);
  endrule;
endruleset;

-- Partner reset alone

-- The partner's own table of open tags survives its reset, so a reset is
-- taken only with no open or EOC of the partner in flight.
rule "partner_up falls"
  up & partner_up & !draining &
  forall t: tag_t do partner_state[t] != P_OPENING endforall &
  forall k: 0..TO_SLICE_DEPTH-1 do k >= to_slice_count | to_slice[k].kind != RX_EOC endforall
==>
var rewound: array [tag_t] of boolean;
begin
  -- rewind the partner to its first packet that did not arrive
  for t: tag_t do rewound[t] := false; endfor;
  for k := 0 to TO_SLICE_DEPTH-1 do
    if k < to_slice_count then
      if to_slice[k].kind = RX_DATA & !rewound[to_slice[k].tag] then
        partner_sequence[to_slice[k].tag] := to_slice[k].sequence;
        rewound[to_slice[k].tag] := true;
      endif;
    endif;
  endfor;

  partner_up := false;
  for t: tag_t do partner_credit[t] := 0; endfor;
  partner_config_credit := false;
  partner_tx_return := 0;
  flush_channels();
  sweep_pending := true;
  config_credit_due := true;
  tx_credit := 0;
endrule;

rule "partner_up rises"
  !partner_up
==>
begin
  partner_up := true;
  if up then partner_tx_return := TX_CREDITS; endif;
endrule;

-- Core reset

rule "core reset"
  up & !draining
==>
begin
  reset_core();
endrule;

rule "up rises"
  !up
==>
begin
  up := true;
  config_credit_due := true;
  if partner_up then partner_tx_return := TX_CREDITS; endif;
endrule;

-- Ownership of buffers and slots

function buffers_owned(): boolean;
var used: 0..POOL*2;
begin
  used := 0;
  for i: entry_t do
    if conn[i].state != CLOSED then used := used + 1 + conn[i].queued; endif;
  endfor;
  return free_count + used = POOL;
end;

function credits_covered(): boolean;
var issued: 0..ENTRIES*HELD_MAX;
begin
  issued := 0;
  for i: entry_t do issued := issued + conn[i].issued; endfor;
  return free_count >= issued;
end;

function fifo_matches(): boolean;
var count: 0..ENTRIES*HELD_MAX;
begin
  for d: output_t do
    count := 0;
    for i: entry_t do
      if conn[i].state != CLOSED & conn[i].dest = d then count := count + conn[i].requested; endif;
    endfor;
    if pending[0][d] != count then return false; endif;
    for k := 0 to PENDING_MAX-1 do
      if k < pending[0][d] then
        if conn[request_fifo[d][k]].state = CLOSED | conn[request_fifo[d][k]].dest != d then return false; endif;
      endif;
    endfor;
  endfor;
  return true;
end;

function config_tokens(): 0..16;
var count: 0..16;
begin
  count := 0;
  if partner_config_credit then count := count + 1; endif;
  if config_credit_due then count := count + 1; endif;
  if response_valid then count := count + 1; endif;
  for k := 0 to TO_PARTNER_DEPTH-1 do
    if k < to_partner_count then
      if to_partner[k].kind = CONFIG_CREDIT then count := count + 1; endif;
    endif;
  endfor;
  for k := 0 to TO_SLICE_DEPTH-1 do
    if k < to_slice_count then
      if to_slice[k].kind = RX_OPEN then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function tx_credits_conserved(): boolean;
var count: 0..16;
begin
  if !(up & partner_up) then return true; endif;
  count := tx_credit + partner_tx_return;
  for k := 0 to TO_PARTNER_DEPTH-1 do
    if k < to_partner_count then
      if to_partner[k].kind = TX_PACKET | to_partner[k].kind = RESPONSE_OK |
         to_partner[k].kind = RESPONSE_REFUSED then count := count + 1; endif;
    endif;
  endfor;
  return count = TX_CREDITS;
end;

invariant "buffers owned once"
  buffers_owned();

invariant "free buffers cover issued credits"
  credits_covered();

invariant "held within HELD_MAX"
  forall i: entry_t do held(i) <= HELD_MAX endforall;

invariant "slots within the egress"
  forall d: output_t do egress_count(d) <= SLOTS endforall;

invariant "shared slots within the pool"
  forall d: output_t do shared_used(d) <= SHARED endforall;

invariant "request FIFO matches pending"
  fifo_matches();

invariant "one config credit in the system"
  config_tokens() <= 1;

invariant "transmit credits conserved"
  tx_credits_conserved();

-- Progress

function drained(): boolean;
begin
  return !response_valid & to_slice_count = 0 &
    forall i: entry_t do conn[i].queued = 0 endforall &
    forall d: output_t do egress_count(d) = 0 & pending[0][d] = 0 & pending[1][d] = 0 endforall &
    forall t: tag_t do partner_state[t] != P_OPENING endforall;
end;

rule "start drain"
  !draining
==>
begin
  draining := true;
endrule;

rule "drain done"
  draining & drained()
==>
begin
  draining := false;
endrule;

-- Once draining starts the partner sends nothing new and no reset is taken.
-- Every rule left then either removes work or is bounded (credits up to
-- HELD_MAX, one config credit, channel messages), so each draining run ends.
-- A run that ends before "drain done" can fire is a stuck state, which the
-- verifier reports as a deadlock.
