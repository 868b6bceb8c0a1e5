// Crossbar allocator

module noosa_alloc (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      req_valid,
  input  logic [7:0][2:0] req_dest,
  output logic [7:0]      gnt_valid,
  output logic [7:0][2:0] gnt_dest,
  input  logic [7:0]      crd_valid,
  input  logic [7:0][2:0] crd_src,
  output logic [7:0][7:0] avail,
  output logic [7:0]      select_valid,
  output logic [7:0][2:0] select
);

  localparam logic [3:0] SHARED_SLOTS = 4'd8;

  // Pick the lowest candidate at or above the mask, else the lowest
  function automatic logic [7:0] round_robin(input logic [7:0] candidates, input logic [7:0] mask);
    logic [7:0] masked;
    logic [7:0] lower_masked;
    logic [7:0] lower_all;
    masked = candidates & mask;
    lower_masked[0] = 1'b0;
    lower_all[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      lower_masked[i] = lower_masked[i-1] | masked[i-1];
      lower_all[i] = lower_all[i-1] | candidates[i-1];
    end
    if (masked != 8'd0) begin
      return masked & ~lower_masked;
    end
    return candidates & ~lower_all;
  endfunction

  // Mark the positions above a one-hot bit
  function automatic logic [7:0] above(input logic [7:0] one_hot);
    logic [7:0] result;
    result[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      result[i] = result[i-1] | one_hot[i-1];
    end
    return result;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    logic [2:0] result;
    result = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (one_hot[i]) begin
        result = result | 3'(i);
      end
    end
    return result;
  endfunction

  // Pending requests by source and output
  logic [7:0][7:0][1:0] pending;
  logic [7:0][7:0]      pending_any;

  // Egress slots by output and source
  logic [7:0][7:0][3:0] occupancy;
  logic [7:0][3:0]      shared_used;
  logic [7:0][7:0]      slot_ok;

  // Slot credits by output
  logic [7:0]      credit_valid;
  logic [7:0][2:0] credit_src;

  // Grants by output
  logic [7:0]      out_granted;
  logic [7:0][2:0] out_source;

  // Round-robin masks
  logic [7:0][7:0] out_mask;
  logic [7:0][7:0] in_mask;

  // Crossbar select pipeline
  logic [2:0][7:0]      pipe_valid;
  logic [2:0][7:0][2:0] pipe_source;
  logic [7:0]           second_word;

  logic [7:0][7:0] request;
  logic [7:0][7:0] offer;
  logic [7:0][7:0] offered;
  logic [7:0][7:0] accept;
  logic [7:0]      accepted;

  // Offer per output, accept per source
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      for (int s = 0; s < 8; s++) begin
        request[d][s] = pending_any[s][d] & slot_ok[d][s] & !gnt_valid[s] & !out_granted[d];
      end
      offer[d] = round_robin(request[d], out_mask[d]);
    end
    for (int s = 0; s < 8; s++) begin
      for (int d = 0; d < 8; d++) begin
        offered[s][d] = offer[d][s];
      end
      accept[s] = round_robin(offered[s], in_mask[s]);
    end
    for (int d = 0; d < 8; d++) begin
      accepted[d] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        accepted[d] = accepted[d] | accept[s][d];
      end
    end
  end

  // Register grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= 8'd0;
      gnt_dest <= '0;
      out_granted <= 8'd0;
      out_source <= '0;
      out_mask <= '1;
      in_mask <= '1;
    end else begin
      for (int s = 0; s < 8; s++) begin
        gnt_valid[s] <= accept[s] != 8'd0;
        gnt_dest[s] <= encode(accept[s]);
        if (accept[s] != 8'd0) begin
          in_mask[s] <= above(accept[s]);
        end
      end
      for (int d = 0; d < 8; d++) begin
        out_granted[d] <= accepted[d];
        out_source[d] <= encode(offer[d]);
        if (accepted[d]) begin
          out_mask[d] <= above(offer[d]);
        end
      end
    end
  end

  // Register slot credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 8'd0;
      credit_src <= '0;
    end else begin
      credit_valid <= crd_valid;
      credit_src <= crd_src;
    end
  end

  // Count requests in and grants out. A registered grant is applied one
  // cycle late, which is safe because its source and output are masked in
  // the cycle where pending_any does not yet show it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      pending_any <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        for (int d = 0; d < 8; d++) begin
          logic [1:0] next_count;
          next_count = pending[s][d];
          if (req_valid[s] && (req_dest[s] == 3'(d))) begin
            next_count = next_count + 2'd1;
          end
          if (gnt_valid[s] && (gnt_dest[s] == 3'(d))) begin
            next_count = next_count - 2'd1;
          end
          pending[s][d] <= next_count;
          pending_any[s][d] <= next_count != 2'd0;
        end
      end
    end
  end

  // Count slots taken and freed, and precompute the reservation check.
  // Grants reach the counts one cycle late, as for the pending counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      shared_used <= '0;
      slot_ok <= '1;
    end else begin
      for (int d = 0; d < 8; d++) begin
        logic [3:0] next_shared;
        logic [7:0][3:0] next_occupancy;
        logic shared_take;
        logic shared_give;
        shared_take = 1'b0;
        shared_give = 1'b0;
        for (int s = 0; s < 8; s++) begin
          logic take;
          logic give;
          take = out_granted[d] && (out_source[d] == 3'(s));
          give = credit_valid[d] && (credit_src[d] == 3'(s));
          next_occupancy[s] = occupancy[d][s];
          if (take && !give) begin
            next_occupancy[s] = occupancy[d][s] + 4'd1;
            shared_take = shared_take | (occupancy[d][s] != 4'd0);
          end
          if (give && !take) begin
            next_occupancy[s] = occupancy[d][s] - 4'd1;
            shared_give = shared_give | (occupancy[d][s] > 4'd1);
          end
        end
        next_shared = shared_used[d];
        if (shared_take) begin
          next_shared = next_shared + 4'd1;
        end
        if (shared_give) begin
          next_shared = next_shared - 4'd1;
        end
        shared_used[d] <= next_shared;
        for (int s = 0; s < 8; s++) begin
          occupancy[d][s] <= next_occupancy[s];
          slot_ok[d][s] <= (next_occupancy[s] == 4'd0) || (next_shared < SHARED_SLOTS);
        end
      end
    end
  end

  // Offer slot availability to each source
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int d = 0; d < 8; d++) begin
        avail[s][d] = slot_ok[d][s];
      end
    end
  end

  // Delay grants to the crossbar select. The select register holds the
  // source for both words of a packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_source <= '0;
      second_word <= 8'd0;
      select_valid <= 8'd0;
      select <= '0;
    end else begin
      pipe_valid[0] <= out_granted;
      pipe_source[0] <= out_source;
      pipe_valid[1] <= pipe_valid[0];
      pipe_source[1] <= pipe_source[0];
      pipe_valid[2] <= pipe_valid[1];
      pipe_source[2] <= pipe_source[1];
      second_word <= pipe_valid[2];
      select_valid <= pipe_valid[2] | second_word;
      for (int d = 0; d < 8; d++) begin
        if (pipe_valid[2][d]) begin
          select[d] <= pipe_source[2][d];
        end
      end
    end
  end

endmodule
