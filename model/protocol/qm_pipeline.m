-- Queue manager enqueue and dequeue pipeline

const
  BUFFERS: 4;
  CONNECTIONS: 2;
  SEQUENCES: 3;

  -- Deliberate faults, each shows a counterexample when set. On a bank-pair
  -- collision the write goes to the new tail instead of waiting. An entry
  -- takes its open's response while the tail is still unwritten. A response
  -- that leaves before the tail write is not kept, as in the RTL before the
  -- queue manager kept it.
  WRITE_OTHER_BUFFER_ON_COLLISION: false;
  EARLY_OPEN_RESPONSE: false;
  FORGET_EARLY_RESPONSE: false;

type
  buffer_t: 0..BUFFERS-1;
  pair_t: 0..1;
  conn_t: 0..CONNECTIONS-1;
  sequence_t: 0..SEQUENCES-1;
  count_t: 0..BUFFERS;

  conn_state_t: enum { CLOSED, OPENING, OPEN, CLOSING };
  kind_t: enum { DATA, EOC };

  payload_t: record
    kind: kind_t;
    sequence: sequence_t;
  end;

  write_reg_t: record
    valid: boolean;
    conn: conn_t;
    data: payload_t;
  end;

  -- a delayed write keeps the tail and the next pointer of its first cycle
  hold_reg_t: record
    valid: boolean;
    conn: conn_t;
    data: payload_t;
    buffer: buffer_t;
    next: buffer_t;
  end;

  grant_reg_t: record
    valid: boolean;
    conn: conn_t;
  end;

  address_reg_t: record
    valid: boolean;
    conn: conn_t;
    buffer: buffer_t;
  end;

var
  -- tables
  state: array [conn_t] of conn_state_t;
  head: array [conn_t] of buffer_t;
  tail: array [conn_t] of buffer_t;
  queued: array [conn_t] of count_t;
  requestable: array [conn_t] of count_t;
  payload: array [buffer_t] of payload_t;
  link_next: array [buffer_t] of buffer_t;
  free: array [buffer_t] of boolean;
  spare_valid: array [pair_t] of boolean;
  spare: array [pair_t] of buffer_t;

  -- tail allocation of an open
  open_pending: boolean;
  open_conn: conn_t;
  open_write: boolean;
  open_tail: buffer_t;
  open_answered: boolean;

  -- pipeline registers
  input_reg: write_reg_t;
  hold_reg: hold_reg_t;
  grant_reg: grant_reg_t;
  address_reg: address_reg_t;
  arrival_last_cycle: boolean;
  grant_last_cycle: boolean;

  -- sequence numbers sent and expected, responses not yet sent
  send_sequence: array [conn_t] of sequence_t;
  expect_sequence: array [conn_t] of sequence_t;
  response_due: array [conn_t] of boolean;

function pair(b: buffer_t): pair_t;
begin
  return b % 2;
end;

function free_buffers(): count_t;
var count: count_t;
begin
  count := 0;
  for b: buffer_t do
    if free[b] then count := count + 1; endif;
  endfor;
  for p: pair_t do
    if spare_valid[p] then count := count + 1; endif;
  endfor;
  return count;
end;

-- Buffers promised to packets and opens not yet served
function claimed_buffers(): count_t;
var count: count_t;
begin
  count := 0;
  if input_reg.valid then count := count + 1; endif;
  if open_pending & !open_write then count := count + 1; endif;
  return count;
end;

function tail_unwritten(c: conn_t): boolean;
begin
  if open_pending then return open_conn = c; endif;
  return false;
end;

function any_response_due(): boolean;
begin
  return exists c: conn_t do response_due[c] endexists;
end;

-- Lowest free buffer of a pair, as the RTL's search finds it
function search_valid(p: pair_t): boolean;
begin
  return exists b: buffer_t do free[b] & pair(b) = p endexists;
end;

function search(p: pair_t): buffer_t;
var found: buffer_t;
begin
  undefine found;
  for b: buffer_t do
    if isundefined(found) & free[b] & pair(b) = p then found := b; endif;
  endfor;
  return found;
end;

-- A buffer that a delayed write has not filled yet reads from the holding register
function next_of(b: buffer_t): buffer_t;
begin
  if hold_reg.valid then
    if hold_reg.buffer = b then return hold_reg.next; endif;
  endif;
  return link_next[b];
end;

function holds_packet(b: buffer_t): boolean;
begin
  if hold_reg.valid then
    if hold_reg.buffer = b then return true; endif;
  endif;
  return !isundefined(payload[b].kind);
end;

-- Spares and an open's allocated tail
function owned_outside_queues(b: buffer_t): boolean;
begin
  for p: pair_t do
    if spare_valid[p] then
      if spare[p] = b then return true; endif;
    endif;
  endfor;
  if open_write then
    if open_tail = b then return true; endif;
  endif;
  return false;
end;

procedure clear_write_reg(var r: write_reg_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_hold_reg(var r: hold_reg_t);
begin
  undefine r;
  r.valid := false;
end;

startstate "reset"
  for c: conn_t do
    state[c] := CLOSED;
    undefine head[c];
    undefine tail[c];
    queued[c] := 0;
    requestable[c] := 0;
    send_sequence[c] := 0;
    expect_sequence[c] := 0;
    response_due[c] := false;
  endfor;
  undefine payload;
  undefine link_next;
  for b: buffer_t do free[b] := true; endfor;
  for p: pair_t do
    spare_valid[p] := false;
    undefine spare[p];
  endfor;
  open_pending := false;
  undefine open_conn;
  open_write := false;
  undefine open_tail;
  open_answered := false;
  clear_write_reg(input_reg);
  clear_hold_reg(hold_reg);
  undefine grant_reg;
  grant_reg.valid := false;
  undefine address_reg;
  address_reg.valid := false;
  arrival_last_cycle := false;
  grant_last_cycle := false;
endstartstate;

-- One clock cycle. arrival: 0 none, 1..C data on C-1, C+1..2C EOC on
-- arrival-C-1; grant and open: 0 none, else connection value-1; response:
-- word 1 of the open's response leaves the egress.
ruleset arrival: 0..2*CONNECTIONS; grant: 0..CONNECTIONS; open: 0..CONNECTIONS; response: boolean do
  rule "cycle"
    (arrival = 0 |
      (!arrival_last_cycle & free_buffers() > claimed_buffers() + (open = 0 ? 0 : 1) &
       state[(arrival - 1) % CONNECTIONS] = OPEN)) &
    (grant = 0 | (!grant_last_cycle & requestable[grant - 1] > 0)) &
    (open = 0 | (state[open - 1] = CLOSED & !open_pending & !any_response_due())) &
    (!response | any_response_due())
  ==>
  var
    read_valid: boolean;
    read_conn: conn_t;
    read_buffer: buffer_t;
    read_data: payload_t;
    read_next: buffer_t;
    write: write_reg_t;
    old_tail: buffer_t;
    new_buffer: buffer_t;
    collision: boolean;
    enqueue_pair: pair_t;
    spare_used: array [pair_t] of boolean;
    spare_take: array [pair_t] of boolean;
    open_direct: array [pair_t] of boolean;
    found_valid: array [pair_t] of boolean;
    found: array [pair_t] of buffer_t;
    open_alloc: boolean;
    open_pair: pair_t;
    take_response: array [conn_t] of boolean;
    freed: array [buffer_t] of boolean;
    next_address: address_reg_t;
    c: conn_t;
  begin
    for b: buffer_t do freed[b] := false; endfor;

    -- search both pairs, before any change at this edge
    undefine found;
    for p: pair_t do
      found_valid[p] := search_valid(p);
      if found_valid[p] then found[p] := search(p); endif;
    endfor;

    -- enqueue takes the spare of pair 0 unless it has none
    enqueue_pair := spare_valid[0] ? 0 : 1;
    for p: pair_t do
      spare_used[p] := input_reg.valid & enqueue_pair = p;
      spare_take[p] := found_valid[p] & (!spare_valid[p] | spare_used[p]);
      open_direct[p] := found_valid[p] & spare_valid[p] & !spare_used[p];
    endfor;

    -- open takes a search result that its pair's spare does not need
    open_alloc := open_pending & !open_write & (open_direct[0] | open_direct[1]);
    open_pair := open_direct[0] ? 0 : 1;

    -- response moves an OPENING entry only once its tail is written
    for o: conn_t do
      take_response[o] := state[o] = OPENING &
        (response | open_answered) &
        (EARLY_OPEN_RESPONSE | !tail_unwritten(o));
    endfor;

    -- address for the next read, from the head before this edge
    undefine next_address;
    next_address.valid := grant_reg.valid;
    if grant_reg.valid then
      c := grant_reg.conn;
      if state[c] = CLOSED then error "grant for a closed connection"; endif;
      next_address.conn := c;
      next_address.buffer := head[c];
    endif;

    -- read cycle 0: payload banks and link memory of the head's pair
    read_valid := address_reg.valid;
    if read_valid then
      read_conn := address_reg.conn;
      read_buffer := address_reg.buffer;
      if isundefined(payload[read_buffer].kind) then error "read of a buffer that holds no packet"; endif;
      read_data := payload[read_buffer];
      read_next := link_next[read_buffer];
    endif;

    -- write the held packet to the tail of its first cycle
    if hold_reg.valid & input_reg.valid then error "two packets waiting to be written"; endif;
    if hold_reg.valid then
      if read_valid & pair(read_buffer) = pair(hold_reg.buffer) then
        error "held write meets a second read of its pair";
      endif;
      c := hold_reg.conn;
      payload[hold_reg.buffer] := hold_reg.data;
      link_next[hold_reg.buffer] := hold_reg.next;
      requestable[c] := requestable[c] + 1;
      clear_hold_reg(hold_reg);
    endif;

    -- enqueue: the spare becomes the tail now, even if the write waits
    if input_reg.valid then
      write := input_reg;
      clear_write_reg(input_reg);
      c := write.conn;
      if !spare_valid[enqueue_pair] then error "no spare buffer for the new tail"; endif;
      new_buffer := spare[enqueue_pair];
      old_tail := tail[c];
      if holds_packet(old_tail) then error "tail buffer already holds a packet"; endif;
      tail[c] := new_buffer;
      queued[c] := queued[c] + 1;
      collision := read_valid & pair(read_buffer) = pair(old_tail);
      if !collision then
        payload[old_tail] := write.data;
        link_next[old_tail] := new_buffer;
        requestable[c] := requestable[c] + 1;
      elsif WRITE_OTHER_BUFFER_ON_COLLISION & pair(new_buffer) != pair(read_buffer) then
        -- faulty design: the packet goes to the new tail
        payload[new_buffer] := write.data;
        link_next[old_tail] := new_buffer;
        requestable[c] := requestable[c] + 1;
      else
        hold_reg.valid := true;
        hold_reg.conn := c;
        hold_reg.data := write.data;
        hold_reg.buffer := old_tail;
        hold_reg.next := new_buffer;
      endif;
    endif;

    -- dequeue: read register loads, head moves on, buffer returns
    if read_valid then
      c := read_conn;
      if head[c] != read_buffer then error "read of a buffer that is not the head"; endif;
      if read_data.kind = DATA then
        if read_data.sequence != expect_sequence[c] then error "packet out of order or lost"; endif;
        expect_sequence[c] := (expect_sequence[c] + 1) % SEQUENCES;
      endif;
      head[c] := read_next;
      queued[c] := queued[c] - 1;
      freed[read_buffer] := true;
      undefine payload[read_buffer];
      undefine link_next[read_buffer];

      -- EOC leaves: free the tail, close the connection
      if read_data.kind = EOC then
        if queued[c] != 0 | head[c] != tail[c] then error "packets queued behind EOC"; endif;
        freed[tail[c]] := true;
        state[c] := CLOSED;
        undefine head[c];
        undefine tail[c];
      endif;
    endif;

    -- open: write the allocated tail to head and tail
    if open_write then
      c := open_conn;
      head[c] := open_tail;
      tail[c] := open_tail;
      expect_sequence[c] := 0;
      send_sequence[c] := 0;
      open_pending := false;
      undefine open_conn;
      open_write := false;
      undefine open_tail;
    endif;

    -- open: take the search result one edge before the write
    if open_alloc then
      open_write := true;
      open_tail := found[open_pair];
      free[found[open_pair]] := false;
    endif;

    -- OPENING to OPEN, and the response kept until the next open
    for o: conn_t do
      if take_response[o] then state[o] := OPEN; endif;
    endfor;
    if open != 0 then
      open_answered := false;
    elsif response & !FORGET_EARLY_RESPONSE then
      open_answered := true;
    endif;
    if response then
      for o: conn_t do response_due[o] := false; endfor;
    endif;

    -- spares reload from the search at the edge that takes them
    for p: pair_t do
      if spare_take[p] then
        spare_valid[p] := true;
        spare[p] := found[p];
        free[found[p]] := false;
      elsif spare_used[p] then
        spare_valid[p] := false;
        undefine spare[p];
      endif;
    endfor;

    -- freed buffers reach the bitmap
    for b: buffer_t do
      if freed[b] then
        if free[b] | owned_outside_queues(b) then error "buffer freed twice"; endif;
        free[b] := true;
      endif;
    endfor;

    -- pipeline registers
    address_reg := next_address;
    undefine grant_reg;
    grant_reg.valid := grant != 0;
    if grant != 0 then
      grant_reg.conn := grant - 1;
      requestable[grant - 1] := requestable[grant - 1] - 1;
    endif;
    grant_last_cycle := grant != 0;

    if arrival != 0 then
      c := (arrival - 1) % CONNECTIONS;
      input_reg.valid := true;
      input_reg.conn := c;
      if arrival <= CONNECTIONS then
        input_reg.data.kind := DATA;
        input_reg.data.sequence := send_sequence[c];
        send_sequence[c] := (send_sequence[c] + 1) % SEQUENCES;
      else
        input_reg.data.kind := EOC;
        input_reg.data.sequence := 0;
        state[c] := CLOSING;
      endif;
    endif;
    arrival_last_cycle := arrival != 0;

    -- open write accepted
    if open != 0 then
      state[open - 1] := OPENING;
      open_pending := true;
      open_conn := open - 1;
      response_due[open - 1] := true;
    endif;
  endrule;
endruleset;

-- Ownership: free bitmap, a spare, an open's tail register, a queue or a
-- tail, exactly one each

function owners(b: buffer_t): 0..BUFFERS+CONNECTIONS*BUFFERS;
var count: 0..BUFFERS+CONNECTIONS*BUFFERS; walk: buffer_t;
begin
  count := 0;
  if free[b] then count := count + 1; endif;
  if owned_outside_queues(b) then count := count + 1; endif;
  for c: conn_t do
    if state[c] != CLOSED & !tail_unwritten(c) then
      walk := head[c];
      for k := 0 to BUFFERS-1 do
        if k < queued[c] then
          if walk = b then count := count + 1; endif;
          walk := next_of(walk);
        endif;
      endfor;
      if tail[c] = b then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

-- Data: each queue holds its packets in order and the tail is empty
function queue_consistent(c: conn_t): boolean;
var walk: buffer_t; expect: sequence_t; data: payload_t;
begin
  if state[c] = CLOSED | tail_unwritten(c) then return true; endif;
  walk := head[c];
  expect := expect_sequence[c];
  for k := 0 to BUFFERS-1 do
    if k < queued[c] then
      if !holds_packet(walk) then return false; endif;
      data := payload[walk];
      if hold_reg.valid then
        if hold_reg.buffer = walk then data := hold_reg.data; endif;
      endif;
      if data.kind = DATA then
        if data.sequence != expect then return false; endif;
        expect := (expect + 1) % SEQUENCES;
      endif;
      walk := next_of(walk);
    endif;
  endfor;
  return walk = tail[c] & !holds_packet(walk);
end;

invariant "buffer owned exactly once"
  forall b: buffer_t do owners(b) = 1 endforall;

invariant "queue data in order"
  forall c: conn_t do queue_consistent(c) endforall;

invariant "free buffers hold no packet"
  forall b: buffer_t do !free[b] | isundefined(payload[b].kind) endforall;

invariant "requests never exceed written packets"
  forall c: conn_t do requestable[c] <= queued[c] endforall;

invariant "OPEN only with the tail written"
  forall c: conn_t do !tail_unwritten(c) | state[c] = OPENING endforall;

invariant "OPEN only after the response"
  forall c: conn_t do !response_due[c] | state[c] = OPENING endforall;

-- An entry that still waits after its response and its tail write must
-- move at the next edge, so the response has to be on record.
invariant "response kept until OPEN"
  forall c: conn_t do
    state[c] != OPENING | response_due[c] | tail_unwritten(c) | open_answered
  endforall;

-- Progress: from every state the pipeline can drain and every open completes
liveness "pipeline drains"
  !input_reg.valid & !hold_reg.valid & !grant_reg.valid & !address_reg.valid &
  forall c: conn_t do queued[c] = 0 & state[c] != OPENING endforall;
