// Queue manager

module noosa_qm #(
  parameter int CONNECTIONS = 16,
  parameter int HELD_MAX    = 24,
  localparam int CW         = $clog2(CONNECTIONS),
  localparam int HW         = $clog2(HELD_MAX + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      partner_up,

  input  logic                      arrival_valid,
  input  logic                      arrival_eoc,
  input  logic                      arrival_drop,
  input  logic [CW-1:0]             arrival_conn,
  input  logic [9:0]                arrival_tag,
  input  logic [3:0]                arrival_length,
  input  logic [63:0]               arrival_word0,
  input  logic [63:0]               arrival_word1,
  input  logic                      config_packet,
  input  logic                      config_taken,
  input  logic                      response_sent,

  input  logic                      cfg_sel,
  input  logic                      cfg_we,
  input  logic [7:0]                cfg_addr,
  input  logic                      cfg_open,
  input  logic [12:0]               cfg_wdata,
  output logic                      write_refused,
  output logic [9:0]                free_count,

  output logic [2*CONNECTIONS-1:0]  conn_state,
  output logic [10*CONNECTIONS-1:0] conn_tag,
  output logic [3*CONNECTIONS-1:0]  conn_dest,
  output logic [CONNECTIONS-1:0]    conn_credit,

  output logic                      rx_credit,
  output logic [9:0]                rx_credit_tag,

  output logic                      write_done,
  output logic [CW-1:0]             write_conn,
  input  logic                      dequeue_valid,
  input  logic [CW-1:0]             dequeue_conn,

  output logic                      xo_valid,
  output logic [71:0]               xo_data
);

  localparam logic [1:0] CLOSED  = 2'd0;
  localparam logic [1:0] OPENING = 2'd1;
  localparam logic [1:0] OPEN    = 2'd2;
  localparam logic [1:0] CLOSING = 2'd3;

  localparam int PW      = 1 << CW;
  localparam int GROUPS  = (CONNECTIONS + 3) / 4;
  localparam int BUFFERS = 512;

  // The promised sum is two cycles old, so lending keeps this many buffers in
  // hand for the lends that it does not show yet. Every entry, closed or not,
  // counts its tail and its own buffer, so an open never needs the pool.
  localparam int RESERVE = 5;

  // Find the lowest set bit in a balanced tree
  function automatic logic [CW:0] first_conn(input logic [PW-1:0] vector);
    logic [PW-1:0] any_set;
    logic [CW-1:0] index [PW];
    any_set = vector;
    for (int k = 0; k < PW; k++) begin
      index[k] = '0;
    end
    for (int level = 0; level < CW; level++) begin
      for (int k = 0; k < (PW >> (level + 1)); k++) begin
        if (any_set[2*k]) begin
          index[k] = index[2*k];
        end else begin
          index[k] = index[2*k+1];
          index[k][level] = 1'b1;
        end
        any_set[k] = any_set[2*k] | any_set[2*k+1];
      end
    end
    return {any_set[0], index[0]};
  endfunction

  function automatic logic [8:0] first_free(input logic [255:0] vector);
    logic [255:0] any_set;
    logic [7:0]   index [256];
    any_set = vector;
    for (int k = 0; k < 256; k++) begin
      index[k] = '0;
    end
    for (int level = 0; level < 8; level++) begin
      for (int k = 0; k < (256 >> (level + 1)); k++) begin
        if (any_set[2*k]) begin
          index[k] = index[2*k];
        end else begin
          index[k] = index[2*k+1];
          index[k][level] = 1'b1;
        end
        any_set[k] = any_set[2*k] | any_set[2*k+1];
      end
    end
    return {any_set[0], index[0]};
  endfunction

  // Hold the connection table
  logic [1:0]    state  [CONNECTIONS];
  logic [9:0]    tag    [CONNECTIONS];
  logic [2:0]    dest   [CONNECTIONS];
  logic [8:0]    head   [CONNECTIONS];
  logic [8:0]    tail   [CONNECTIONS];
  logic [HW-1:0] queued [CONNECTIONS];
  logic [HW-1:0] issued [CONNECTIONS];
  logic [HW-1:0] held   [CONNECTIONS];

  always_comb begin
    for (int i = 0; i < CONNECTIONS; i++) begin
      conn_state[2*i +: 2]  = state[i];
      conn_tag[10*i +: 10]  = tag[i];
      conn_dest[3*i +: 3]   = dest[i];
      conn_credit[i]        = issued[i] != '0;
    end
  end

  // Search both pairs for a free buffer every cycle
  logic [255:0] free_map [2];
  logic [1:0]   spare_valid;
  logic [7:0]   spare_addr [2];
  logic [8:0]   search_result [2];
  logic [1:0]   spare_used;
  logic [1:0]   spare_take;
  logic [1:0]   open_direct;

  logic         enqueue_pair;
  logic [8:0]   enqueue_buffer;
  logic         open_alloc;
  logic         open_pair;
  logic [8:0]   open_buffer;

  logic         free_valid;
  logic [8:0]   free_buffer;

  // An enqueue takes a prefetched spare. An open takes a search result that its
  // pair's spare does not need, so that a steady receive stream cannot starve it.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      search_result[p] = first_free(free_map[p]);
      spare_used[p] = arrival_valid && enqueue_pair == p[0];
      spare_take[p] = search_result[p][8] && (!spare_valid[p] || spare_used[p]);
      open_direct[p] = search_result[p][8] && spare_valid[p] && !spare_used[p];
    end
  end

  assign enqueue_pair   = !spare_valid[0];
  assign enqueue_buffer = {spare_addr[enqueue_pair], enqueue_pair};
  assign open_pair      = !open_direct[0];
  assign open_buffer    = {search_result[open_pair][7:0], open_pair};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= '0;
      spare_addr[0] <= '0;
      spare_addr[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (spare_take[p]) begin
          spare_valid[p] <= 1'b1;
          spare_addr[p] <= search_result[p][7:0];
        end else if (spare_used[p]) begin
          spare_valid[p] <= 1'b0;
        end
      end
    end
  end

  // Decode the freed and the taken bit of each pair
  function automatic logic [255:0] decode_address(input logic [7:0] address);
    logic [15:0] high;
    logic [15:0] low;
    high = 16'b1 << address[7:4];
    low = 16'b1 << address[3:0];
    for (int k = 0; k < 256; k++) begin
      decode_address[k] = high[k / 16] && low[k % 16];
    end
  endfunction

  logic [255:0] free_decoded;

  assign free_decoded = decode_address(free_buffer[8:1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map[0] <= '1;
      free_map[1] <= '1;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic [255:0] set_bits;
        logic [255:0] clear_bits;
        set_bits = (free_valid && free_buffer[0] == p[0]) ? free_decoded : '0;
        clear_bits = (spare_take[p] || (open_alloc && open_pair == p[0])) ? decode_address(search_result[p][7:0]) : '0;
        free_map[p] <= (free_map[p] & ~clear_bits) | set_bits;
      end
    end
  end

  // Count free buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 10'(BUFFERS);
    end else begin
      free_count <= free_count + {9'b0, free_valid} - {9'b0, arrival_valid} - {9'b0, open_alloc};
    end
  end

  // Sum the promised buffers over two cycles
  logic [HW:0]  term    [CONNECTIONS];
  logic [9:0]   partial [GROUPS];
  logic         pool_ok;

  always_comb begin
    for (int i = 0; i < CONNECTIONS; i++) begin
      if (held[i] == '0) begin
        term[i] = (HW+1)'(2);
      end else begin
        term[i] = {1'b0, held[i]} + (HW+1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        partial[g] <= '0;
      end
      pool_ok <= 1'b1;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [9:0] sum;
        sum = '0;
        for (int k = 0; k < 4; k++) begin
          if (4 * g + k < CONNECTIONS) begin
            sum = sum + 10'(term[4*g+k]);
          end
        end
        partial[g] <= sum;
      end
      begin
        logic [10:0] promised;
        promised = '0;
        for (int g = 0; g < GROUPS; g++) begin
          promised = promised + {1'b0, partial[g]};
        end
        pool_ok <= promised <= 11'(BUFFERS - RESERVE);
      end
    end
  end

  // Decode a connection write
  logic            conn_write;
  logic            write_mapped;
  logic            open_request;
  logic            target_closed;
  logic            tag_busy;
  logic            open_refused;
  logic            open_accept;
  logic            open_pending;
  logic [CW-1:0]   open_conn;

  assign conn_write   = cfg_sel && cfg_we && cfg_addr[7:5] == 3'b000;
  assign write_mapped = 32'(cfg_addr[4:0]) < CONNECTIONS;
  assign open_request = conn_write && write_mapped && cfg_open;

  always_comb begin
    target_closed = 1'b0;
    tag_busy = 1'b0;
    for (int i = 0; i < CONNECTIONS; i++) begin
      if (cfg_addr[4:0] == 5'(i) && state[i] == CLOSED) begin
        target_closed = 1'b1;
      end
      if (state[i] != CLOSED && tag[i] == cfg_wdata[9:0]) begin
        tag_busy = 1'b1;
      end
    end
  end

  assign open_refused = !target_closed || &cfg_wdata[9:0] || tag_busy || open_pending;
  assign open_accept  = open_request && !open_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_refused <= 1'b0;
    end else if (conn_write) begin
      write_refused <= open_request && open_refused;
    end
  end

  // Allocate the tail of an opened connection, and write it one cycle later
  logic       open_write;
  logic [8:0] open_tail;

  assign open_alloc = open_pending && !open_write && |open_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_write <= 1'b0;
      open_tail <= '0;
    end else begin
      open_write <= open_alloc;
      if (open_alloc) begin
        open_tail <= open_buffer;
      end
    end
  end

  // Keep the response in mind when it leaves before the tail is written
  logic open_answered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_answered <= 1'b0;
    end else if (open_accept) begin
      open_answered <= 1'b0;
    end else if (response_sent) begin
      open_answered <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_pending <= 1'b0;
      open_conn <= '0;
    end else if (open_accept) begin
      open_pending <= 1'b1;
      open_conn <= cfg_addr[CW-1:0];
    end else if (open_write) begin
      open_pending <= 1'b0;
    end
  end

  // Pick the next receive credit
  logic [PW-1:0]  lend_eligible;
  logic [PW-1:0]  lend_upper;
  logic [CW:0]    lend_first_upper;
  logic [CW:0]    lend_first_any;
  logic [CW-1:0]  lend_conn;
  logic [PW-1:0]  lend_above;
  logic           lend_fire;
  logic           config_credit_out;
  logic           config_busy;
  logic           config_credit_due;

  always_comb begin
    lend_eligible = '0;
    lend_upper = '0;
    for (int i = 0; i < CONNECTIONS; i++) begin
      lend_eligible[i] = partner_up && state[i] == OPEN
                         && (held[i] == '0 || (pool_ok && held[i] < HW'(HELD_MAX)));
      lend_upper[i] = lend_eligible[i] && lend_above[i];
    end
  end

  assign lend_first_upper  = first_conn(lend_upper);
  assign lend_first_any    = first_conn(lend_eligible);
  assign lend_conn         = lend_first_upper[CW] ? lend_first_upper[CW-1:0] : lend_first_any[CW-1:0];
  assign config_credit_due = partner_up && !config_credit_out && !config_busy;
  assign lend_fire         = lend_first_any[CW] && !config_credit_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_credit <= 1'b0;
      rx_credit_tag <= '0;
      lend_above <= '1;
    end else begin
      rx_credit <= config_credit_due || lend_fire;
      if (config_credit_due) begin
        rx_credit_tag <= 10'h3FF;
      end else if (lend_fire) begin
        rx_credit_tag <= tag[lend_conn];
        for (int i = 0; i < PW; i++) begin
          lend_above[i] <= CW'(i) > lend_conn;
        end
      end
    end
  end

  // Track the configuration credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_credit_out <= 1'b0;
      config_busy <= 1'b0;
    end else begin
      if (!partner_up || config_packet) begin
        config_credit_out <= 1'b0;
      end else if (config_credit_due) begin
        config_credit_out <= 1'b1;
      end
      if (config_taken) begin
        config_busy <= 1'b1;
      end else if (response_sent) begin
        config_busy <= 1'b0;
      end
    end
  end

  // Write the enqueued packet, one cycle later if a read takes its pair
  logic          read_now;
  logic [8:0]    read_addr;
  logic          write_first;
  logic          write_conflict;
  logic          write_defer;
  logic [8:0]    defer_tail;
  logic [8:0]    defer_next;
  logic [8:0]    write_addr;
  logic [8:0]    write_next;
  logic [31:0]   write_link;

  assign read_now       = dequeue_valid;
  assign read_addr      = head[dequeue_conn];
  assign write_first    = arrival_valid;
  assign write_conflict = write_first && read_now && read_addr[0] == tail[arrival_conn][0];
  assign write_done     = (write_first && !write_conflict) || write_defer;
  assign write_conn     = arrival_conn;
  assign write_addr     = write_defer ? defer_tail : tail[arrival_conn];
  assign write_next     = write_defer ? defer_next : enqueue_buffer;
  assign write_link     = {7'b0, 1'b0, arrival_eoc, arrival_length, arrival_tag, write_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_defer <= 1'b0;
      defer_tail <= '0;
      defer_next <= '0;
    end else begin
      write_defer <= write_conflict;
      if (write_conflict) begin
        defer_tail <= tail[arrival_conn];
        defer_next <= enqueue_buffer;
      end
    end
  end

  // Memories of both pairs
  logic [63:0] bank_rdata [4];
  logic [31:0] link_rdata [2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic       read_pair;
    logic       write_pair;
    logic       enable;
    logic [7:0] addr;

    assign read_pair  = read_now && read_addr[0] == p[0];
    assign write_pair = write_done && write_addr[0] == p[0];
    assign enable     = read_pair || write_pair;
    assign addr       = read_pair ? read_addr[8:1] : write_addr[8:1];

    sram_256x64 u_bank_first (
      .clk   (clk),
      .ce    (enable),
      .we    (write_pair),
      .addr  (addr),
      .wdata (arrival_word0),
      .rdata (bank_rdata[2*p])
    );

    sram_256x64 u_bank_second (
      .clk   (clk),
      .ce    (enable),
      .we    (write_pair),
      .addr  (addr),
      .wdata (arrival_word1),
      .rdata (bank_rdata[2*p+1])
    );

    sram_256x32 u_link (
      .clk   (clk),
      .ce    (enable),
      .we    (write_pair),
      .addr  (addr),
      .wdata (write_link),
      .rdata (link_rdata[p])
    );
  end

  // Register the read
  logic          read_valid;
  logic [CW-1:0] read_conn;
  logic [8:0]    read_buffer;
  logic [24:0]   read_link;
  logic          dequeue_eoc;
  logic          close_pending;
  logic [8:0]    close_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_conn <= '0;
      read_buffer <= '0;
    end else begin
      read_valid <= read_now;
      if (read_now) begin
        read_conn <= dequeue_conn;
        read_buffer <= read_addr;
      end
    end
  end

  assign read_link   = link_rdata[read_buffer[0]][24:0];
  assign dequeue_eoc = read_valid && read_link[24:23] == 2'd1;

  // Free the head now and the tail of a closed queue one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
      close_buffer <= '0;
    end else begin
      close_pending <= dequeue_eoc;
      if (dequeue_eoc) begin
        close_buffer <= tail[read_conn];
      end
    end
  end

  assign free_valid  = read_valid || close_pending;
  assign free_buffer = close_pending ? close_buffer : read_buffer;

  // Update connection state and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < CONNECTIONS; i++) begin
        state[i] <= CLOSED;
        tag[i] <= '0;
        dest[i] <= '0;
        head[i] <= '0;
        tail[i] <= '0;
        queued[i] <= '0;
        issued[i] <= '0;
        held[i] <= '0;
      end
    end else begin
      for (int i = 0; i < CONNECTIONS; i++) begin
        logic          open_here;
        logic          lend_here;
        logic          arrive_here;
        logic          drop_here;
        logic          dequeue_here;
        logic          clear_issued;
        logic [HW-1:0] queued_next;

        open_here    = open_accept && cfg_addr[CW-1:0] == CW'(i);
        lend_here    = lend_fire && lend_conn == CW'(i);
        arrive_here  = arrival_valid && arrival_conn == CW'(i);
        drop_here    = arrival_drop && arrival_conn == CW'(i);
        dequeue_here = read_valid && read_conn == CW'(i);
        clear_issued = !partner_up || (arrive_here && arrival_eoc);
        queued_next  = queued[i] + HW'(arrive_here) - HW'(dequeue_here);

        // Step the state
        if (open_here) begin
          state[i] <= OPENING;
          tag[i] <= cfg_wdata[9:0];
          dest[i] <= cfg_wdata[12:10];
        end else if ((response_sent || open_answered) && state[i] == OPENING && !(open_pending && open_conn == CW'(i))) begin
          state[i] <= OPEN;
        end else if (arrive_here && arrival_eoc) begin
          state[i] <= CLOSING;
        end else if (dequeue_here && dequeue_eoc) begin
          state[i] <= CLOSED;
        end

        // Move head and tail
        if (open_write && open_conn == CW'(i)) begin
          head[i] <= open_tail;
          tail[i] <= open_tail;
        end else begin
          if (dequeue_here) begin
            head[i] <= read_link[8:0];
          end
          if (arrive_here) begin
            tail[i] <= enqueue_buffer;
          end
        end

        // Count queued, issued and held packets
        queued[i] <= queued_next;
        if (clear_issued) begin
          issued[i] <= '0;
          held[i] <= queued_next;
        end else begin
          issued[i] <= issued[i] + HW'(lend_here) - HW'(arrive_here || drop_here);
          held[i] <= held[i] + HW'(lend_here) - HW'(dequeue_here) - HW'(drop_here);
        end
      end
    end
  end

  // Send the packet to the crossbar
  logic        out_pending;
  logic [63:0] out_word0;
  logic [63:0] out_word1;
  logic [15:0] out_fields;
  logic        out_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pending <= 1'b0;
    end else begin
      out_pending <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      out_word0 <= bank_rdata[{read_buffer[0], 1'b0}];
      out_word1 <= bank_rdata[{read_buffer[0], 1'b1}];
      out_fields <= read_link[24:9];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xo_valid <= 1'b0;
      xo_data <= '0;
      out_second <= 1'b0;
    end else begin
      xo_valid <= out_pending || out_second;
      out_second <= out_pending;
      if (out_pending) begin
        xo_data <= {out_fields[15:14], out_fields[13:10], out_fields[9:8], out_word0};
      end else if (out_second) begin
        xo_data <= {out_fields[7:0], out_word1};
      end
    end
  end

  // Checks of the buffer pipeline (simulation only). Synthesis drops the assertions, and with
  // them the only reader of reset_seen, so the netlist is unchanged. The checks wait until the
  // reset input has been low at a clock edge and is high again: a gate-level run starts the
  // top's core reset register, which drives rst_n, from a random value.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The tail of a closed queue is freed at G+4 and a dequeue frees its buffer at G+3, through
  // one free port. The allocator never grants a source in consecutive cycles, so a dequeue free
  // cannot come at G+4 (review difference D2).
  a_free_single: assert property (
    @(posedge clk) disable iff (!reset_seen || !rst_n)
    !(read_valid && close_pending)
  ) else $error("queue manager: tail free of buffer %0d met the dequeue free of buffer %0d", close_buffer, read_buffer);

  // A held write shares the enable and address of its pair with a read, and would be written
  // at the read address (review difference D4)
  a_held_write_alone: assert property (
    @(posedge clk) disable iff (!reset_seen || !rst_n)
    !(write_defer && read_now && read_addr[0] == defer_tail[0])
  ) else $error("queue manager: held write of buffer %0d met a read of buffer %0d in its pair", defer_tail, read_addr);

  // Sample the two wide checks below at every eighth edge. A buffer hidden from the free list
  // stays hidden, so the sampled checks still see it, and checking at every edge made the bench
  // runs about a third slower.
  logic [2:0] wide_check_phase = 3'd0;

  always @(posedge clk) begin
    wide_check_phase <= wide_check_phase + 3'd1;
  end

  // The bitmaps, the spares and the count change at the same edges, so they agree at every edge
  // once the reset has acted. They part if an enqueue finds no valid spare, a buffer is freed
  // twice, or a decode sets or clears the wrong bit. A lost free (D2) leaves them equal.
  a_free_count: assert property (
    @(posedge clk) disable iff (!reset_seen || !rst_n || wide_check_phase != 3'd0)
    10'($countones(free_map[0]) + $countones(free_map[1]) + $countones(spare_valid)) == free_count
  ) else $error("queue manager: %0d free buffers in the bitmaps and spares, FREE counts %0d",
                $countones(free_map[0]) + $countones(free_map[1]) + $countones(spare_valid), free_count);

  // The count cannot see a buffer that stays set in the bitmap but is never found. Check that
  // each pair's search gives its lowest free buffer, and a result exactly when one is free.
  for (genvar p = 0; p < 2; p++) begin : g_search_check
    a_search_lowest: assert property (
      @(posedge clk) disable iff (!reset_seen || !rst_n || wide_check_phase != 3'd0)
      (search_result[p][8] ? 256'b1 << search_result[p][7:0] : 256'b0) == (free_map[p] & (~free_map[p] + 256'b1))
    ) else $error("queue manager: search of pair %0d gave buffer %0d (found %0b), not the lowest free one",
                  p, search_result[p][7:0], search_result[p][8]);
  end

endmodule
