// Egress unit

module noosa_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        partner_up,

  input  logic        xi_valid,
  input  logic [71:0] xi_data,
  input  logic [2:0]  xi_src,

  input  logic        tx_credit,
  output logic        tx_valid,
  output logic [63:0] tx_data,
  output logic [7:0]  tx_ctrl,

  output logic        crd_valid,
  output logic [2:0]  crd_src,

  input  logic        cfg_rsp_valid,
  input  logic [31:0] cfg_rsp_data,

  output logic        response_sent,
  output logic        count_tx
);

  localparam int SLOTS = 16;

  // Register crossbar words
  logic        in_valid;
  logic [71:0] in_data;
  logic [2:0]  in_src;
  logic        in_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_second <= 1'b0;
    end else begin
      in_valid <= xi_valid;
      if (in_valid) begin
        in_second <= !in_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_data <= xi_data;
    in_src <= xi_src;
  end

  // Packet slots, each behind its own clock gate
  logic [3:0]  write_slot;
  logic [3:0]  read_slot;
  logic [4:0]  stored;
  logic [71:0] slot_first [SLOTS];
  logic [71:0] slot_last  [SLOTS];
  logic [2:0]  slot_src   [SLOTS];

  // A slot takes word 0 into its last register and moves it on to its first
  // register when word 1 arrives, so that no flop needs a load multiplexer.
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic        slot_clk;
    logic [71:0] first_word;
    logic [71:0] last_word;
    logic [2:0]  source;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_slot == 4'(k)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      last_word <= in_data;
      first_word <= last_word;
      source <= in_src;
    end

    assign slot_first[k] = first_word;
    assign slot_last[k]  = last_word;
    assign slot_src[k]   = source;
  end

  // Send packets against transmit credits
  logic        credit_in;
  logic [7:0]  credits;
  logic        response_valid;
  logic [31:0] response_data;
  logic        tx_second;
  logic        sending_response;
  logic        send_ready;
  logic        send_start;
  logic        packet_sent;
  logic        slot_done;
  logic        slot_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= tx_credit;
    end
  end

  // The partner_up port is used unregistered here, so that a word loaded at an
  // edge where the partner is already down is neither sent nor counted.
  assign send_ready  = !tx_second && credits != 8'd0 && (response_valid || stored != 5'd0);
  assign send_start  = partner_up && send_ready;
  assign packet_sent = partner_up && tx_second;
  assign slot_sent   = packet_sent && !sending_response;
  assign slot_done   = in_valid && in_second;

  always_ff @(posedge clk) begin
    if (!rst_n || !partner_up) begin
      credits <= '0;
    end else begin
      credits <= credits + 8'(credit_in) - 8'(send_start);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !partner_up) begin
      tx_second <= 1'b0;
    end else begin
      tx_second <= send_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending_response <= 1'b0;
    end else if (send_ready) begin
      sending_response <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
      tx_ctrl <= '0;
    end else begin
      tx_valid <= send_start || packet_sent;
      if (send_ready && response_valid) begin
        tx_ctrl <= 8'h1F;
        tx_data <= {32'b0, response_data};
      end else if (send_ready) begin
        tx_ctrl <= slot_first[read_slot][71:64];
        tx_data <= slot_first[read_slot][63:0];
      end else if (tx_second && sending_response) begin
        tx_ctrl <= 8'hFF;
        tx_data <= '0;
      end else if (tx_second) begin
        tx_ctrl <= slot_last[read_slot][71:64];
        tx_data <= slot_last[read_slot][63:0];
      end
    end
  end

  // Hold the configuration response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_data <= '0;
      response_sent <= 1'b0;
    end else begin
      response_sent <= packet_sent && sending_response;
      if (cfg_rsp_valid) begin
        response_valid <= 1'b1;
        response_data <= cfg_rsp_data;
      end else if (packet_sent && sending_response) begin
        response_valid <= 1'b0;
      end
    end
  end

  // Step the slot pointers and return slot credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      stored <= '0;
      crd_valid <= 1'b0;
      crd_src <= '0;
      count_tx <= 1'b0;
    end else begin
      if (slot_done) begin
        write_slot <= write_slot + 4'd1;
      end
      if (slot_sent) begin
        read_slot <= read_slot + 4'd1;
      end
      stored <= stored + 5'(slot_done) - 5'(slot_sent);
      crd_valid <= slot_sent;
      if (slot_sent) begin
        crd_src <= slot_src[read_slot];
      end
      count_tx <= packet_sent;
    end
  end

endmodule
