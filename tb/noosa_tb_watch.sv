// Noosa-EXP bound port watchers

// Lead of port_en over the soft reset request, at the clock and reset unit
module noosa_quiesce_watch
  import noosa_tb_pkg::*;
(
  input logic clk,
  input logic port_en,
  input logic request
);

  int low_cycles = 0;
  logic request_seen = 1'b0;

  always @(posedge clk) begin
    if (request === 1'b1 && request_seen !== 1'b1) begin
      request_lead = low_cycles;
      $display("%0.3f ns soft reset request %0d core cycles after port_en fell", $realtime,
               low_cycles);
      a_quiesce_lead: assert (low_cycles >= QUIESCE_CYCLES)
      else error($sformatf("soft reset request %0d core cycles after port_en fell, limit %0d",
                           low_cycles, QUIESCE_CYCLES));
    end
    if (port_en !== 1'b0)
      low_cycles = 0;
    else if (request !== 1'b1)
      low_cycles++;
    request_seen = request;
  end

endmodule

// Lead of port_en over the slice's reset, and a reset timed onto an open write
module noosa_slice_watch
  import noosa_tb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        port_en,
  input logic [2:0]  slice_id,
  input logic        cfg_up_ack,
  input logic        cfg_sel,
  input logic        cfg_we,
  input logic [7:0]  cfg_addr,
  input logic [15:0] cfg_wdata
);

  int low_cycles = 0;
  logic rst_seen = 1'b0;
  bit probed;

  always @(posedge clk) begin
    probed = open_probe_slice == int'(slice_id);

    // count edges with the links gated and the slice still running
    if (rst_n === 1'b0 && rst_seen === 1'b1) begin
      reset_lead[slice_id] = low_cycles;
      if (probed && cfg_sel === 1'b1 && cfg_we === 1'b1 && cfg_wdata[15] === 1'b1 &&
          cfg_addr === 8'(open_probe_entry)) begin
        open_probe_hits++;
        $display("%0.3f ns slice %0d: reset on the edge that takes the open of CONN %0d",
                 $realtime, slice_id, open_probe_entry);
      end
    end
    if (port_en !== 1'b0)
      low_cycles = 0;
    else if (rst_n === 1'b1)
      low_cycles++;
    rst_seen = rst_n;

    // announce the cycle after the configuration unit takes the request
    if (probed && rst_n === 1'b1 && cfg_up_ack === 1'b1)
      -> open_probe_taken;
  end

endmodule

bind noosa_clkrst noosa_quiesce_watch u_quiesce_watch (
  .clk     (core_clk),
  .port_en (port_en),
  .request (soft_reset_request)
);

bind noosa_slice noosa_slice_watch u_slice_watch (
  .clk        (clk),
  .rst_n      (rst_n),
  .port_en    (port_en),
  .slice_id   (slice_id),
  .cfg_up_ack (cfg_up_ack),
  .cfg_sel    (cfg_sel),
  .cfg_we     (cfg_we),
  .cfg_addr   (cfg_addr),
  .cfg_wdata  (cfg_wdata)
);
