// Port slice

module noosa_slice #(
  parameter int CONNECTIONS = 32
) (
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic [7:0]  rx_ctrl,
  output logic        rx_credit,
  output logic [9:0]  rx_credit_tag,
  output logic        tx_valid,
  output logic [63:0] tx_data,
  output logic [7:0]  tx_ctrl,
  input  logic        tx_credit,
  output logic        up,
  input  logic        partner_up,
  output logic        link_clk,

  output logic        xo_valid,
  output logic [71:0] xo_data,
  input  logic        xi_valid,
  input  logic [71:0] xi_data,
  input  logic [2:0]  xi_src,
  output logic        req_valid,
  output logic [2:0]  req_dest,
  input  logic        gnt_valid,
  input  logic [2:0]  gnt_dest,
  output logic        crd_valid,
  output logic [2:0]  crd_src,
  input  logic [7:0]  avail,
  output logic        cfg_up_valid,
  output logic [31:0] cfg_up_data,
  input  logic        cfg_up_ack,
  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  input  logic        cfg_rsp_valid,
  input  logic [31:0] cfg_rsp_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_en,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [2:0]  slice_id
);

  localparam int HELD_MAX = 24;
  localparam int CW       = $clog2(CONNECTIONS);

  // Scan is stitched after synthesis, and write data bits 14:13 have no register.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] unused_inputs;
  assign unused_inputs = {scan_en, scan_in, cfg_wdata[14:13]};
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 2'b00;

  clock_forward u_link_clock (
    .clk_in  (clk),
    .clk_out (link_clk)
  );

  // Link state
  logic partner_up_q;
  logic up_q;
  logic rx_credit_q;
  logic tx_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_up_q <= 1'b0;
      up_q <= 1'b0;
    end else begin
      partner_up_q <= partner_up;
      up_q <= 1'b1;
    end
  end

  // Gate link handshakes
  assign up        = port_en & up_q;
  assign rx_credit = port_en & rx_credit_q;
  assign tx_valid  = port_en & tx_valid_q;

  // Units
  logic                      arrival_valid;
  logic                      arrival_eoc;
  logic                      arrival_drop;
  logic [CW-1:0]             arrival_conn;
  logic [9:0]                arrival_tag;
  logic [3:0]                arrival_length;
  logic [63:0]               arrival_word0;
  logic [63:0]               arrival_word1;
  logic                      config_packet;
  logic                      config_taken;
  logic                      response_sent;
  logic                      write_refused;
  logic [9:0]                free_count;
  logic [2*CONNECTIONS-1:0]  conn_state;
  logic [10*CONNECTIONS-1:0] conn_tag;
  logic [3*CONNECTIONS-1:0]  conn_dest;
  logic [CONNECTIONS-1:0]    conn_credit;
  logic                      write_done;
  logic [CW-1:0]             write_conn;
  logic                      dequeue_valid;
  logic [CW-1:0]             dequeue_conn;
  logic                      count_bad;
  logic                      count_unknown;
  logic                      count_rx;
  logic                      count_tx;

  noosa_ingress #(
    .CONNECTIONS (CONNECTIONS)
  ) u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .partner_up     (partner_up_q),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_ctrl        (rx_ctrl),
    .conn_state     (conn_state),
    .conn_tag       (conn_tag),
    .conn_credit    (conn_credit),
    .arrival_valid  (arrival_valid),
    .arrival_eoc    (arrival_eoc),
    .arrival_drop   (arrival_drop),
    .arrival_conn   (arrival_conn),
    .arrival_tag    (arrival_tag),
    .arrival_length (arrival_length),
    .arrival_word0  (arrival_word0),
    .arrival_word1  (arrival_word1),
    .config_packet  (config_packet),
    .config_taken   (config_taken),
    .cfg_up_valid   (cfg_up_valid),
    .cfg_up_data    (cfg_up_data),
    .cfg_up_ack     (cfg_up_ack),
    .count_bad      (count_bad),
    .count_unknown  (count_unknown),
    .count_rx       (count_rx)
  );

  noosa_qm #(
    .CONNECTIONS (CONNECTIONS),
    .HELD_MAX    (HELD_MAX)
  ) u_qm (
    .clk            (clk),
    .rst_n          (rst_n),
    .partner_up     (partner_up_q),
    .arrival_valid  (arrival_valid),
    .arrival_eoc    (arrival_eoc),
    .arrival_drop   (arrival_drop),
    .arrival_conn   (arrival_conn),
    .arrival_tag    (arrival_tag),
    .arrival_length (arrival_length),
    .arrival_word0  (arrival_word0),
    .arrival_word1  (arrival_word1),
    .config_packet  (config_packet),
    .config_taken   (config_taken),
    .response_sent  (response_sent),
    .cfg_sel        (cfg_sel),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_open       (cfg_wdata[15]),
    .cfg_wdata      (cfg_wdata[12:0]),
    .write_refused  (write_refused),
    .free_count     (free_count),
    .conn_state     (conn_state),
    .conn_tag       (conn_tag),
    .conn_dest      (conn_dest),
    .conn_credit    (conn_credit),
    .rx_credit      (rx_credit_q),
    .rx_credit_tag  (rx_credit_tag),
    .write_done     (write_done),
    .write_conn     (write_conn),
    .dequeue_valid  (dequeue_valid),
    .dequeue_conn   (dequeue_conn),
    .xo_valid       (xo_valid),
    .xo_data        (xo_data)
  );

  noosa_sched #(
    .CONNECTIONS (CONNECTIONS),
    .HELD_MAX    (HELD_MAX)
  ) u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .conn_dest     (conn_dest),
    .write_done    (write_done),
    .write_conn    (write_conn),
    .req_valid     (req_valid),
    .req_dest      (req_dest),
    .avail         (avail),
    .gnt_valid     (gnt_valid),
    .gnt_dest      (gnt_dest),
    .dequeue_valid (dequeue_valid),
    .dequeue_conn  (dequeue_conn)
  );

  noosa_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .partner_up    (partner_up),
    .xi_valid      (xi_valid),
    .xi_data       (xi_data),
    .xi_src        (xi_src),
    .tx_credit     (tx_credit),
    .tx_valid      (tx_valid_q),
    .tx_data       (tx_data),
    .tx_ctrl       (tx_ctrl),
    .crd_valid     (crd_valid),
    .crd_src       (crd_src),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_data  (cfg_rsp_data),
    .response_sent (response_sent),
    .count_tx      (count_tx)
  );

  // Packet counters
  logic [15:0] bad_count;
  logic [15:0] unknown_count;
  logic [15:0] rx_count;
  logic [15:0] tx_count;
  logic        counter_write;

  assign counter_write = cfg_sel && cfg_we && cfg_addr[7:2] == 6'b001000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_count <= '0;
      unknown_count <= '0;
      rx_count <= '0;
      tx_count <= '0;
    end else begin
      if (counter_write && cfg_addr[1:0] == 2'd0) begin
        bad_count <= '0;
      end else if (count_bad) begin
        bad_count <= bad_count + 16'd1;
      end
      if (counter_write && cfg_addr[1:0] == 2'd1) begin
        unknown_count <= '0;
      end else if (count_unknown) begin
        unknown_count <= unknown_count + 16'd1;
      end
      if (counter_write && cfg_addr[1:0] == 2'd2) begin
        rx_count <= '0;
      end else if (count_rx) begin
        rx_count <= rx_count + 16'd1;
      end
      if (counter_write && cfg_addr[1:0] == 2'd3) begin
        tx_count <= '0;
      end else if (count_tx) begin
        tx_count <= tx_count + 16'd1;
      end
    end
  end

  // Register reads
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (cfg_addr)
      8'h20: read_value = bad_count;
      8'h21: read_value = unknown_count;
      8'h22: read_value = rx_count;
      8'h23: read_value = tx_count;
      8'h24: read_value = {6'b0, free_count};
      8'h25: read_value = {9'b0, slice_id, 3'b0, write_refused};
      default: begin
        for (int i = 0; i < CONNECTIONS; i++) begin
          if (cfg_addr == 8'(i)) begin
            read_value = {^conn_state[2*i +: 2], &conn_state[2*i +: 2], 1'b0, conn_dest[3*i +: 3], conn_tag[10*i +: 10]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (cfg_sel && !cfg_we) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
