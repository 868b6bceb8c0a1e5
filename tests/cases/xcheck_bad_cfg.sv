// Configuration unit, link gate without reset (seeded fault)

module noosa_cfg (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       cfg_up_valid,
  input  logic [7:0][31:0] cfg_up_data,
  output logic [7:0]       cfg_up_ack,
  output logic [7:0]       cfg_sel,
  output logic             cfg_we,
  output logic [7:0]       cfg_addr,
  output logic [15:0]      cfg_wdata,
  input  logic [7:0][15:0] cfg_rdata,
  output logic [7:0]       cfg_rsp_valid,
  output logic [31:0]      cfg_rsp_data,
  output logic             pll_write,
  output logic [10:0]      pll_write_data,
  input  logic             pll_busy,
  input  logic [10:0]      pll_ctrl,
  input  logic             lock_sync,
  output logic             link_quiesce,
  output logic             soft_reset_request
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [3:0] TARGET_TOP = 4'd8;
  localparam logic [7:0] CONN_LIMIT = 8'h20;
  localparam logic [7:0] SLICE_STATUS = 8'h25;
  localparam logic [7:0] TOP_PLL_CTRL = 8'h00;
  localparam logic [7:0] TOP_SOFT_RESET = 8'h01;
  localparam logic [7:0] TOP_STATUS = 8'h02;
  localparam logic [7:0] TOP_SCRATCH = 8'h03;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_BAD = 2'd2;
  localparam logic [1:0] QUIESCE_LAST = 2'd3;
  localparam logic [1:0] GAP_LAST = 2'd1;

  typedef enum logic [3:0] {
    IDLE,
    CAPTURE,
    DECODE,
    ACCESS,
    SAMPLE,
    GAP,
    STATUS_ACCESS,
    STATUS_SAMPLE,
    PLL_WAIT,
    RESPOND,
    QUIESCE
  } state_t;

  state_t state;
  logic [7:0] pick_mask;
  logic [7:0] pick;
  logic [7:0] pick_above;
  logic [2:0] origin;
  logic [1:0] op;
  logic [3:0] target;
  logic [7:0] address;
  logic [15:0] write_data;
  logic [1:0] status;
  logic [15:0] reply_data;
  logic [15:0] scratch;
  logic [1:0] count;
  logic [15:0] top_read_data;

  logic is_write;
  logic is_bad;
  logic is_conn_write;

  assign is_write = (op == OP_WRITE);
  assign is_bad = ((op != OP_WRITE) && (op != OP_READ)) || (target > TARGET_TOP);
  assign is_conn_write = is_write && (target != TARGET_TOP) && (address < CONN_LIMIT);

  // Pick the lowest candidate at or above the mask, else the lowest
  function automatic logic [7:0] round_robin(input logic [7:0] valid, input logic [7:0] mask);
    logic [7:0] masked;
    logic [7:0] lower_masked;
    logic [7:0] lower_all;
    masked = valid & mask;
    lower_masked[0] = 1'b0;
    lower_all[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      lower_masked[i] = lower_masked[i-1] | masked[i-1];
      lower_all[i] = lower_all[i-1] | valid[i-1];
    end
    if (masked != 8'd0) begin
      return masked & ~lower_masked;
    end
    return valid & ~lower_all;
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

  // Pick the next slice by round robin
  assign pick = round_robin(cfg_up_valid, pick_mask);
  assign pick_above = above(pick);

  // Read top registers
  always_comb begin
    case (address)
      TOP_PLL_CTRL: top_read_data = {5'd0, pll_ctrl};
      TOP_STATUS: top_read_data = {14'd0, pll_busy, lock_sync};
      TOP_SCRATCH: top_read_data = scratch;
      default: top_read_data = 16'd0;
    endcase
  end

  assign pll_write_data = write_data[10:0];

  // Serve one request at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pick_mask <= 8'hFF;
      origin <= 3'd0;
      op <= 2'd0;
      target <= 4'd0;
      address <= 8'd0;
      write_data <= 16'd0;
      status <= STATUS_OK;
      reply_data <= 16'd0;
      scratch <= 16'd0;
      count <= 2'd0;
      cfg_up_ack <= 8'd0;
      cfg_sel <= 8'd0;
      cfg_we <= 1'b0;
      cfg_addr <= 8'd0;
      cfg_wdata <= 16'd0;
      cfg_rsp_valid <= 8'd0;
      cfg_rsp_data <= 32'd0;
      pll_write <= 1'b0;
      soft_reset_request <= 1'b0;
    end else begin
      cfg_up_ack <= 8'd0;
      cfg_sel <= 8'd0;
      cfg_rsp_valid <= 8'd0;
      pll_write <= 1'b0;
      case (state)
        IDLE: begin
          if (cfg_up_valid != 8'd0) begin
            cfg_up_ack <= pick;
            for (int i = 0; i < 8; i++) begin
              if (pick[i]) begin
                origin <= 3'(i);
              end
            end
            pick_mask <= pick_above;
            state <= CAPTURE;
          end
        end

        CAPTURE: begin
          op <= cfg_up_data[origin][31:30];
          target <= cfg_up_data[origin][27:24];
          address <= cfg_up_data[origin][23:16];
          write_data <= cfg_up_data[origin][15:0];
          state <= DECODE;
        end

        DECODE: begin
          status <= STATUS_OK;
          reply_data <= write_data;
          if (is_bad) begin
            status <= STATUS_BAD;
            state <= RESPOND;
          end else if (target == TARGET_TOP) begin
            if (!is_write) begin
              reply_data <= top_read_data;
              state <= RESPOND;
            end else if (address == TOP_PLL_CTRL) begin
              state <= PLL_WAIT;
            end else if (address == TOP_SOFT_RESET) begin
              link_quiesce <= 1'b1;
              count <= 2'd0;
              state <= QUIESCE;
            end else begin
              if (address == TOP_SCRATCH) begin
                scratch <= write_data;
              end
              state <= RESPOND;
            end
          end else if (is_conn_write && (target[2:0] != origin)) begin
            status <= STATUS_REFUSED;
            state <= RESPOND;
          end else begin
            cfg_sel[target[2:0]] <= 1'b1;
            cfg_we <= is_write;
            cfg_addr <= address;
            cfg_wdata <= write_data;
            state <= ACCESS;
          end
        end

        ACCESS: begin
          state <= SAMPLE;
        end

        SAMPLE: begin
          if (!is_write) begin
            reply_data <= cfg_rdata[target[2:0]];
          end
          if (is_conn_write) begin
            count <= 2'd0;
            state <= GAP;
          end else begin
            state <= RESPOND;
          end
        end

        // Leave the slice time to settle its refusal flag
        GAP: begin
          count <= count + 2'd1;
          if (count == GAP_LAST) begin
            cfg_sel[target[2:0]] <= 1'b1;
            cfg_we <= 1'b0;
            cfg_addr <= SLICE_STATUS;
            state <= STATUS_ACCESS;
          end
        end

        STATUS_ACCESS: begin
          state <= STATUS_SAMPLE;
        end

        STATUS_SAMPLE: begin
          if (cfg_rdata[target[2:0]][0]) begin
            status <= STATUS_REFUSED;
          end
          state <= RESPOND;
        end

        PLL_WAIT: begin
          if (!pll_busy) begin
            pll_write <= 1'b1;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          cfg_rsp_valid[origin] <= 1'b1;
          cfg_rsp_data <= {op, status, target, address, reply_data};
          state <= IDLE;
        end

        // Drop the links first, then ask for the reset
        QUIESCE: begin
          if (count == QUIESCE_LAST) begin
            soft_reset_request <= 1'b1;
          end else begin
            count <= count + 2'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
