// Clocks, resets and PLL control

module noosa_clkrst (
  input  logic        ref_clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        pll_clk,
  input  logic        pll_lock,
  output logic        core_clk,
  output logic [5:0]  pll_div,
  output logic [3:0]  pll_trim,
  output logic        pll_bypass,
  input  logic        link_quiesce,
  input  logic        soft_reset_request,
  input  logic        pll_write,
  input  logic [10:0] pll_write_data,
  output logic        pll_busy,
  output logic [10:0] pll_ctrl,
  output logic        lock_sync,
  output logic        port_en,
  output logic        core_rst_reg_n
);

  localparam logic [5:0] DIV_RESET = 6'd9;
  localparam logic [1:0] SOFT_RESET_LAST = 2'd3;

  logic ref_clk_muxed;
  logic ref_rst_n;
  logic soft_request_sync;
  logic soft_request_seen;
  logic [1:0] soft_count;
  logic soft_reset_active;
  logic pll_request;
  logic pll_request_sync;
  logic pll_ack;
  logic pll_ack_sync;
  logic [10:0] pll_held_data;
  logic [5:0] div_reg;
  logic [3:0] trim_reg;
  logic bypass_reg;
  logic core_reset_clear_n;
  logic core_rst_async_n;

  // Select test clocks
  clock_mux u_core_clock_mux (
    .clk0    (pll_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  clock_mux u_ref_clock_mux (
    .clk0    (ref_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ref_clk_muxed)
  );

  // Synchronize the reference domain reset
  sync_2ff u_ref_reset_sync (
    .clk   (ref_clk_muxed),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (ref_rst_n)
  );

  // Stretch a soft reset request over four reference cycles
  sync_2ff u_soft_request_sync (
    .clk   (ref_clk_muxed),
    .rst_n (rst_n),
    .d     (soft_reset_request),
    .q     (soft_request_sync)
  );

  always_ff @(posedge ref_clk_muxed) begin
    if (!ref_rst_n) begin
      soft_request_seen <= 1'b0;
      soft_count <= 2'd0;
      soft_reset_active <= 1'b0;
    end else begin
      soft_request_seen <= soft_request_sync;
      if (soft_request_sync && !soft_request_seen) begin
        soft_reset_active <= 1'b1;
        soft_count <= 2'd0;
      end else if (soft_reset_active) begin
        if (soft_count == SOFT_RESET_LAST) begin
          soft_reset_active <= 1'b0;
        end
        soft_count <= soft_count + 2'd1;
      end
    end
  end

  // Load PLL control on a synchronized request
  sync_2ff u_pll_request_sync (
    .clk   (ref_clk_muxed),
    .rst_n (rst_n),
    .d     (pll_request),
    .q     (pll_request_sync)
  );

  always_ff @(posedge ref_clk_muxed) begin
    if (!ref_rst_n) begin
      div_reg <= DIV_RESET;
      trim_reg <= 4'd0;
      bypass_reg <= 1'b0;
      pll_ack <= 1'b0;
    end else if (pll_request_sync && !pll_ack) begin
      div_reg <= pll_held_data[5:0];
      trim_reg <= pll_held_data[9:6];
      bypass_reg <= pll_held_data[10];
      pll_ack <= 1'b1;
    end else if (!pll_request_sync && pll_ack) begin
      pll_ack <= 1'b0;
    end
  end

  // Hold fixed PLL inputs in test mode
  assign pll_div = test_mode ? DIV_RESET : div_reg;
  assign pll_trim = test_mode ? 4'd0 : trim_reg;
  assign pll_bypass = test_mode | bypass_reg;

  // Start a PLL control write
  sync_2ff u_pll_ack_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (pll_ack),
    .q     (pll_ack_sync)
  );

  assign pll_busy = pll_request | pll_ack_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_reg_n) begin
      pll_request <= 1'b0;
    end else if (pll_write && !pll_busy) begin
      pll_request <= 1'b1;
    end else if (pll_ack_sync) begin
      pll_request <= 1'b0;
    end
  end

  // The held data has no reset, so that a core reset during a write can
  // never change what the reference domain may be sampling.
  always_ff @(posedge core_clk) begin
    if (pll_write && !pll_busy) begin
      pll_held_data <= pll_write_data;
    end
  end

  // Copy PLL control back while no write is in flight
  always_ff @(posedge core_clk) begin
    if (!core_rst_reg_n) begin
      pll_ctrl <= {1'b0, 4'd0, DIV_RESET};
    end else if (!pll_busy) begin
      pll_ctrl <= {bypass_reg, trim_reg, div_reg};
    end
  end

  // Synchronize lock for status
  sync_2ff u_lock_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (pll_lock),
    .q     (lock_sync)
  );

  // Mask lock and soft reset in test mode
  assign core_reset_clear_n = rst_n & (test_mode | (pll_lock & !soft_reset_active));

  sync_2ff u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_reset_clear_n),
    .d     (1'b1),
    .q     (core_rst_async_n)
  );

  // Gate the links, then register the core reset
  assign port_en = core_rst_async_n & !link_quiesce;

  always_ff @(posedge core_clk) begin
    core_rst_reg_n <= core_rst_async_n;
  end

endmodule
