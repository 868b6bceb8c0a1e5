// Scheduler

module noosa_sched #(
  parameter int CONNECTIONS = 16,
  parameter int HELD_MAX    = 24,
  localparam int CW         = $clog2(CONNECTIONS),
  localparam int HW         = $clog2(HELD_MAX + 1)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [3*CONNECTIONS-1:0] conn_dest,
  input  logic                     write_done,
  input  logic [CW-1:0]            write_conn,

  output logic                     req_valid,
  output logic [2:0]               req_dest,
  input  logic [7:0]               avail,
  input  logic                     gnt_valid,
  input  logic [2:0]               gnt_dest,

  output logic                     dequeue_valid,
  output logic [CW-1:0]            dequeue_conn
);

  localparam int PW    = 1 << CW;
  localparam int DEPTH = 3;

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

  logic [HW-1:0] unrequested [CONNECTIONS];
  logic [1:0]    pending_count [8];
  logic [CW-1:0] pending_conn [8][DEPTH];
  logic [7:0]    avail_q;
  logic [7:0]    dest_open;

  // Register slot availability for the pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail_q <= '0;
    end else begin
      avail_q <= avail;
    end
  end

  // Find destinations with room
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      dest_open[d] = avail_q[d] && pending_count[d] != 2'(DEPTH);
    end
  end

  // Pick a connection round robin in one cycle and request it in the next,
  // where avail is checked again as it arrives. A pick whose destination has
  // lost its slot is dropped, so that requests stay at most one in two cycles.
  logic [PW-1:0] candidate;
  logic [PW-1:0] candidate_upper;
  logic [CW:0]   first_upper;
  logic [CW:0]   first_any;
  logic [CW-1:0] pick_next;
  logic          pick_valid;
  logic [CW-1:0] pick;
  logic [2:0]    pick_dest;
  logic [PW-1:0] pick_above;
  logic          request_fire;

  always_comb begin
    candidate = '0;
    candidate_upper = '0;
    for (int i = 0; i < CONNECTIONS; i++) begin
      candidate[i] = unrequested[i] != '0 && dest_open[conn_dest[3*i +: 3]];
      candidate_upper[i] = candidate[i] && pick_above[i];
    end
  end

  assign first_upper = first_conn(candidate_upper);
  assign first_any   = first_conn(candidate);
  assign pick_next   = first_upper[CW] ? first_upper[CW-1:0] : first_any[CW-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick <= '0;
      pick_dest <= '0;
    end else begin
      pick_valid <= !pick_valid && first_any[CW];
      if (!pick_valid) begin
        pick <= pick_next;
        pick_dest <= conn_dest[3*pick_next +: 3];
      end
    end
  end

  assign request_fire = pick_valid && avail[pick_dest];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_dest <= '0;
      pick_above <= '1;
    end else begin
      req_valid <= request_fire;
      if (request_fire) begin
        req_dest <= pick_dest;
        for (int i = 0; i < PW; i++) begin
          pick_above[i] <= CW'(i) > pick;
        end
      end
    end
  end

  // Count written packets not yet requested. The write is registered first
  // because it depends on the read that the current grant starts.
  logic          written;
  logic [CW-1:0] written_conn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
      written_conn <= '0;
    end else begin
      written <= write_done;
      written_conn <= write_conn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < CONNECTIONS; i++) begin
        unrequested[i] <= '0;
      end
    end else begin
      for (int i = 0; i < CONNECTIONS; i++) begin
        unrequested[i] <= unrequested[i]
                          + HW'(written && written_conn == CW'(i))
                          - HW'(request_fire && pick == CW'(i));
      end
    end
  end

  // Register the grant
  logic       grant_valid;
  logic [2:0] grant_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_dest <= '0;
    end else begin
      grant_valid <= gnt_valid;
      grant_dest <= gnt_dest;
    end
  end

  assign dequeue_valid = grant_valid && pending_count[grant_dest] != 2'd0;
  assign dequeue_conn  = pending_conn[grant_dest][0];

  // Keep requested connections per destination in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 8; d++) begin
        pending_count[d] <= '0;
        for (int k = 0; k < DEPTH; k++) begin
          pending_conn[d][k] <= '0;
        end
      end
    end else begin
      for (int d = 0; d < 8; d++) begin
        logic       push;
        logic       pop;
        logic [1:0] slot;
        push = request_fire && pick_dest == 3'(d);
        pop = dequeue_valid && grant_dest == 3'(d);
        slot = pending_count[d] - 2'(pop);
        pending_count[d] <= pending_count[d] + 2'(push) - 2'(pop);
        for (int k = 0; k < DEPTH; k++) begin
          if (push && slot == 2'(k)) begin
            pending_conn[d][k] <= pick;
          end else if (pop && k < DEPTH - 1) begin
            pending_conn[d][k] <= pending_conn[d][k+1];
          end
        end
      end
    end
  end

endmodule
