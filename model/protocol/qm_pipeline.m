-- Queue manager enqueue and dequeue pipeline

const
  BUFFERS: 4;
  CONNECTIONS: 2;
  SEQUENCES: 3;

  -- Deliberate fault, shows a counterexample when set: on a bank-pair
  -- collision the write goes to the prefetched buffer instead of waiting.
  WRITE_OTHER_BUFFER_ON_COLLISION: false;

type
  buffer_t: 0..BUFFERS-1;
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
  prefetch_valid: boolean;
  prefetch: buffer_t;

  -- pipeline registers
  input_reg: write_reg_t;
  hold_reg: write_reg_t;
  grant_reg: grant_reg_t;
  address_reg: address_reg_t;
  arrival_last_cycle: boolean;
  grant_last_cycle: boolean;

  -- sequence numbers sent and expected
  send_sequence: array [conn_t] of sequence_t;
  expect_sequence: array [conn_t] of sequence_t;

function pair(b: buffer_t): 0..1;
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
  if prefetch_valid then count := count + 1; endif;
  return count;
end;

-- Buffers promised to packets and opens not yet served
function claimed_buffers(): count_t;
var count: count_t;
begin
  count := 0;
  if input_reg.valid then count := count + 1; endif;
  if hold_reg.valid then count := count + 1; endif;
  for c: conn_t do
    if state[c] = OPENING then count := count + 1; endif;
  endfor;
  return count;
end;

procedure clear_write_reg(var r: write_reg_t);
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
  endfor;
  undefine payload;
  undefine link_next;
  for b: buffer_t do free[b] := true; endfor;
  prefetch_valid := false;
  undefine prefetch;
  clear_write_reg(input_reg);
  clear_write_reg(hold_reg);
  undefine grant_reg;
  grant_reg.valid := false;
  undefine address_reg;
  address_reg.valid := false;
  arrival_last_cycle := false;
  grant_last_cycle := false;
endstartstate;

-- One clock cycle. arrival: 0 none, 1..C data on C-1, C+1..2C EOC on
-- arrival-C-1; grant and open: 0 none, else connection value-1.
ruleset arrival: 0..2*CONNECTIONS; grant: 0..CONNECTIONS; open: 0..CONNECTIONS do
  rule "cycle"
    (arrival = 0 |
      (!arrival_last_cycle & free_buffers() > claimed_buffers() + (open = 0 ? 0 : 1) &
       state[(arrival - 1) % CONNECTIONS] = OPEN)) &
    (grant = 0 | (!grant_last_cycle & requestable[grant - 1] > 0)) &
    (open = 0 | state[open - 1] = CLOSED)
  ==>
  var
    read_valid: boolean;
    read_conn: conn_t;
    read_buffer: buffer_t;
    read_data: payload_t;
    read_next: buffer_t;
    write: write_reg_t;
    write_now: boolean;
    new_buffer: buffer_t;
    prefetch_taken: boolean;
    freed: array [buffer_t] of boolean;
    next_address: address_reg_t;
    c: conn_t;
  begin
    for b: buffer_t do freed[b] := false; endfor;
    prefetch_taken := false;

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

    -- write: held packet first, else the registered word 1
    clear_write_reg(write);
    if hold_reg.valid & input_reg.valid then error "two packets waiting to be written"; endif;
    if hold_reg.valid then
      write := hold_reg;
      clear_write_reg(hold_reg);
      if read_valid & pair(read_buffer) = pair(tail[write.conn]) then
        error "held write meets a second read of its pair";
      endif;
      write_now := true;
    elsif input_reg.valid then
      write := input_reg;
      clear_write_reg(input_reg);
      write_now := !(read_valid & pair(read_buffer) = pair(tail[write.conn]));
      if !write_now then
        if WRITE_OTHER_BUFFER_ON_COLLISION & prefetch_valid then
          if pair(prefetch) != pair(read_buffer) then
            -- faulty design: the packet goes to the prefetched buffer
            c := write.conn;
            payload[prefetch] := write.data;
            link_next[tail[c]] := prefetch;
            tail[c] := prefetch;
            prefetch_taken := true;
            queued[c] := queued[c] + 1;
            requestable[c] := requestable[c] + 1;
          else
            hold_reg := write;
          endif;
        else
          hold_reg := write;
        endif;
      endif;
    else
      write_now := false;
    endif;

    -- enqueue into the tail, link a new tail
    if write_now then
      c := write.conn;
      if !prefetch_valid then error "no prefetched buffer for the new tail"; endif;
      new_buffer := prefetch;
      prefetch_taken := true;
      if !isundefined(payload[tail[c]].kind) then error "tail buffer already holds a packet"; endif;
      payload[tail[c]] := write.data;
      link_next[tail[c]] := new_buffer;
      tail[c] := new_buffer;
      queued[c] := queued[c] + 1;
      requestable[c] := requestable[c] + 1;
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

    -- open: take the prefetched buffer as tail in a cycle without an enqueue
    for o: conn_t do
      if state[o] = OPENING & prefetch_valid & !prefetch_taken then
        head[o] := prefetch;
        tail[o] := prefetch;
        prefetch_taken := true;
        state[o] := OPEN;
        expect_sequence[o] := 0;
        send_sequence[o] := 0;
      endif;
    endfor;

    -- prefetch: reload from the bitmap at the edge that takes it
    if prefetch_taken then
      prefetch_valid := false;
      undefine prefetch;
    endif;
    if !prefetch_valid then
      for b: buffer_t do
        if !prefetch_valid & free[b] then
          free[b] := false;
          prefetch := b;
          prefetch_valid := true;
        endif;
      endfor;
    endif;

    -- freed buffers reach the bitmap
    for b: buffer_t do
      if freed[b] then
        if free[b] | (prefetch_valid & prefetch = b) then error "buffer freed twice"; endif;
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

    if open != 0 then
      state[open - 1] := OPENING;
    endif;
  endrule;
endruleset;

-- Ownership: free bitmap, prefetch, a queue or a tail, exactly one each

function owners(b: buffer_t): 0..BUFFERS+CONNECTIONS*BUFFERS;
var count: 0..BUFFERS+CONNECTIONS*BUFFERS; walk: buffer_t;
begin
  count := 0;
  if free[b] then count := count + 1; endif;
  if prefetch_valid then
    if prefetch = b then count := count + 1; endif;
  endif;
  for c: conn_t do
    if state[c] != CLOSED & state[c] != OPENING then
      walk := head[c];
      for k := 0 to BUFFERS-1 do
        if k < queued[c] then
          if walk = b then count := count + 1; endif;
          walk := link_next[walk];
        endif;
      endfor;
      if tail[c] = b then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

-- Data: each queue holds its packets in order and the tail is empty
function queue_consistent(c: conn_t): boolean;
var walk: buffer_t; expect: sequence_t;
begin
  if state[c] = CLOSED | state[c] = OPENING then return true; endif;
  walk := head[c];
  expect := expect_sequence[c];
  for k := 0 to BUFFERS-1 do
    if k < queued[c] then
      if isundefined(payload[walk].kind) then return false; endif;
      if payload[walk].kind = DATA then
        if payload[walk].sequence != expect then return false; endif;
        expect := (expect + 1) % SEQUENCES;
      endif;
      walk := link_next[walk];
    endif;
  endfor;
  return walk = tail[c] & isundefined(payload[walk].kind);
end;

invariant "buffer owned exactly once"
  forall b: buffer_t do owners(b) = 1 endforall;

invariant "queue data in order"
  forall c: conn_t do queue_consistent(c) endforall;

invariant "free buffers hold no packet"
  forall b: buffer_t do !free[b] | isundefined(payload[b].kind) endforall;

invariant "requests never exceed written packets"
  forall c: conn_t do requestable[c] <= queued[c] endforall;

-- Progress: from every state the pipeline can drain and every open completes
liveness "pipeline drains"
  !input_reg.valid & !hold_reg.valid & !grant_reg.valid & !address_reg.valid &
  forall c: conn_t do queued[c] = 0 & state[c] != OPENING endforall;
