// Noosa-EXP switch core

module noosa_top (
  input  logic        link0_rx_valid,
  input  logic [63:0] link0_rx_data,
  input  logic [7:0]  link0_rx_ctrl,
  output logic        link0_rx_credit,
  output logic [9:0]  link0_rx_credit_tag,
  output logic        link0_tx_valid,
  output logic [63:0] link0_tx_data,
  output logic [7:0]  link0_tx_ctrl,
  input  logic        link0_tx_credit,
  output logic        link0_up,
  output logic        link0_clk,
  input  logic        link0_partner_up,
  input  logic        link1_rx_valid,
  input  logic [63:0] link1_rx_data,
  input  logic [7:0]  link1_rx_ctrl,
  output logic        link1_rx_credit,
  output logic [9:0]  link1_rx_credit_tag,
  output logic        link1_tx_valid,
  output logic [63:0] link1_tx_data,
  output logic [7:0]  link1_tx_ctrl,
  input  logic        link1_tx_credit,
  output logic        link1_up,
  output logic        link1_clk,
  input  logic        link1_partner_up,
  input  logic        link2_rx_valid,
  input  logic [63:0] link2_rx_data,
  input  logic [7:0]  link2_rx_ctrl,
  output logic        link2_rx_credit,
  output logic [9:0]  link2_rx_credit_tag,
  output logic        link2_tx_valid,
  output logic [63:0] link2_tx_data,
  output logic [7:0]  link2_tx_ctrl,
  input  logic        link2_tx_credit,
  output logic        link2_up,
  output logic        link2_clk,
  input  logic        link2_partner_up,
  input  logic        link3_rx_valid,
  input  logic [63:0] link3_rx_data,
  input  logic [7:0]  link3_rx_ctrl,
  output logic        link3_rx_credit,
  output logic [9:0]  link3_rx_credit_tag,
  output logic        link3_tx_valid,
  output logic [63:0] link3_tx_data,
  output logic [7:0]  link3_tx_ctrl,
  input  logic        link3_tx_credit,
  output logic        link3_up,
  output logic        link3_clk,
  input  logic        link3_partner_up,
  input  logic        link4_rx_valid,
  input  logic [63:0] link4_rx_data,
  input  logic [7:0]  link4_rx_ctrl,
  output logic        link4_rx_credit,
  output logic [9:0]  link4_rx_credit_tag,
  output logic        link4_tx_valid,
  output logic [63:0] link4_tx_data,
  output logic [7:0]  link4_tx_ctrl,
  input  logic        link4_tx_credit,
  output logic        link4_up,
  output logic        link4_clk,
  input  logic        link4_partner_up,
  input  logic        link5_rx_valid,
  input  logic [63:0] link5_rx_data,
  input  logic [7:0]  link5_rx_ctrl,
  output logic        link5_rx_credit,
  output logic [9:0]  link5_rx_credit_tag,
  output logic        link5_tx_valid,
  output logic [63:0] link5_tx_data,
  output logic [7:0]  link5_tx_ctrl,
  input  logic        link5_tx_credit,
  output logic        link5_up,
  output logic        link5_clk,
  input  logic        link5_partner_up,
  input  logic        link6_rx_valid,
  input  logic [63:0] link6_rx_data,
  input  logic [7:0]  link6_rx_ctrl,
  output logic        link6_rx_credit,
  output logic [9:0]  link6_rx_credit_tag,
  output logic        link6_tx_valid,
  output logic [63:0] link6_tx_data,
  output logic [7:0]  link6_tx_ctrl,
  input  logic        link6_tx_credit,
  output logic        link6_up,
  output logic        link6_clk,
  input  logic        link6_partner_up,
  input  logic        link7_rx_valid,
  input  logic [63:0] link7_rx_data,
  input  logic [7:0]  link7_rx_ctrl,
  output logic        link7_rx_credit,
  output logic [9:0]  link7_rx_credit_tag,
  output logic        link7_tx_valid,
  output logic [63:0] link7_tx_data,
  output logic [7:0]  link7_tx_ctrl,
  input  logic        link7_tx_credit,
  output logic        link7_up,
  output logic        link7_clk,
  input  logic        link7_partner_up,
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0] scan_out
);

  logic core_clk;
  logic core_rst_reg_n;
  logic port_en;

  // Crossbar
  logic [7:0]       xo_valid;
  logic [7:0][71:0] xo_data;
  logic [7:0]       xi_valid;
  logic [7:0][71:0] xi_data;
  logic [7:0][2:0]  xi_src;
  logic [7:0]       select_valid;
  logic [7:0][2:0]  select;

  // Allocator
  logic [7:0]      req_valid;
  logic [7:0][2:0] req_dest;
  logic [7:0]      gnt_valid;
  logic [7:0][2:0] gnt_dest;
  logic [7:0]      crd_valid;
  logic [7:0][2:0] crd_src;
  logic [7:0][7:0] avail;

  // Configuration
  logic [7:0]       cfg_up_valid;
  logic [7:0][31:0] cfg_up_data;
  logic [7:0]       cfg_up_ack;
  logic [7:0]       cfg_sel;
  logic             cfg_we;
  logic [7:0]       cfg_addr;
  logic [15:0]      cfg_wdata;
  logic [7:0][15:0] cfg_rdata;
  logic [7:0]       cfg_rsp_valid;
  logic [31:0]      cfg_rsp_data;

  // PLL and its control
  logic        pll_clk;
  logic        pll_lock;
  logic [5:0]  pll_div;
  logic [3:0]  pll_trim;
  logic        pll_bypass;
  logic        pll_write;
  logic [10:0] pll_write_data;
  logic        pll_busy;
  logic [10:0] pll_ctrl;
  logic        lock_sync;
  logic        link_quiesce;
  logic        soft_reset_request;

  // The top's own scan chains are stitched after synthesis
  assign scan_out[17:16] = 2'b00;

  noosa_slice u_slice0 (
    .clk           (core_clk),
    .rst_n         (core_rst_reg_n),
    .port_en       (port_en),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .slice_id      (3'd0),
    .rx_valid      (link0_rx_valid),
    .rx_data       (link0_rx_data),
    .rx_ctrl       (link0_rx_ctrl),
    .rx_credit     (link0_rx_credit),
    .rx_credit_tag (link0_rx_credit_tag),
    .tx_valid      (link0_tx_valid),
    .tx_data       (link0_tx_data),
    .tx_ctrl       (link0_tx_ctrl),
    .tx_credit     (link0_tx_credit),
    .up            (link0_up),
    .partner_up    (link0_partner_up),
    .link_clk      (link0_clk),
    .xo_valid      (xo_valid[0]),
    .xo_data       (xo_data[0]),
    .xi_valid      (xi_valid[0]),
    .xi_data       (xi_data[0]),
    .xi_src        (xi_src[0]),
    .req_valid     (req_valid[0]),
    .req_dest      (req_dest[0]),
    .gnt_valid     (gnt_valid[0]),
    .gnt_dest      (gnt_dest[0]),
    .crd_valid     (crd_valid[0]),
    .crd_src       (crd_src[0]),
    .avail         (avail[0]),
    .cfg_up_valid  (cfg_up_valid[0]),
    .cfg_up_data   (cfg_up_data[0]),
    .cfg_up_ack    (cfg_up_ack[0]),
    .cfg_sel       (cfg_sel[0]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[0]),
    .cfg_rsp_valid (cfg_rsp_valid[0]),
    .cfg_rsp_data  (cfg_rsp_data)
  );

  noosa_slice u_slice1 (
    .clk           (core_clk),
    .rst_n         (core_rst_reg_n),
    .port_en       (port_en),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .slice_id      (3'd1),
    .rx_valid      (link1_rx_valid),
    .rx_data       (link1_rx_data),
    .rx_ctrl       (link1_rx_ctrl),
    .rx_credit     (link1_rx_credit),
    .rx_credit_tag (link1_rx_credit_tag),
    .tx_valid      (link1_tx_valid),
    .tx_data       (link1_tx_data),
    .tx_ctrl       (link1_tx_ctrl),
    .tx_credit     (link1_tx_credit),
    .up            (link1_up),
    .partner_up    (link1_partner_up),
    .link_clk      (link1_clk),
    .xo_valid      (xo_valid[1]),
    .xo_data       (xo_data[1]),
    .xi_valid      (xi_valid[1]),
    .xi_data       (xi_data[1]),
    .xi_src        (xi_src[1]),
    .req_valid     (req_valid[1]),
    .req_dest      (req_dest[1]),
    .gnt_valid     (gnt_valid[1]),
    .gnt_dest      (gnt_dest[1]),
    .crd_valid     (crd_valid[1]),
    .crd_src       (crd_src[1]),
    .avail         (avail[1]),
    .cfg_up_valid  (cfg_up_valid[1]),
    .cfg_up_data   (cfg_up_data[1]),
    .cfg_up_ack    (cfg_up_ack[1]),
    .cfg_sel       (cfg_sel[1]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[1]),
    .cfg_rsp_valid (cfg_rsp_valid[1]),
    .cfg_rsp_data  (cfg_rsp_data)
  );

  noosa_slice u_slice2 (
    .clk           (core_clk),
    .rst_n         (core_rst_reg_n),
    .port_en       (port_en),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .slice_id      (3'd2),
    .rx_valid      (link2_rx_valid),
    .rx_data       (link2_rx_data),
    .rx_ctrl       (link2_rx_ctrl),
    .rx_credit     (link2_rx_credit),
    .rx_credit_tag (link2_rx_credit_tag),
    .tx_valid      (link2_tx_valid),
    .tx_data       (link2_tx_data),
    .tx_ctrl       (link2_tx_ctrl),
    .tx_credit     (link2_tx_credit),
    .up            (link2_up),
    .partner_up    (link2_partner_up),
    .link_clk      (link2_clk),
    .xo_valid      (xo_valid[2]),
    .xo_data       (xo_data[2]),
    .xi_valid      (xi_valid[2]),
    .xi_data       (xi_data[2]),
    .xi_src        (xi_src[2]),
    .req_valid     (req_valid[2]),
    .req_dest      (req_dest[2]),
    .gnt_valid     (gnt_valid[2]),
    .gnt_dest      (gnt_dest[2]),
    .crd_valid     (crd_valid[2]),
    .crd_src       (crd_src[2]),
    .avail         (avail[2]),
    .cfg_up_valid  (cfg_up_valid[2]),
    .cfg_up_data   (cfg_up_data[2]),
    .cfg_up_ack    (cfg_up_ack[2]),
    .cfg_sel       (cfg_sel[2]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[2]),
    .cfg_rsp_valid (cfg_rsp_valid[2]),
    .cfg_rsp_data  (cfg_rsp_data)
  );

  noosa_slice u_slice3 (
    .clk           (core_clk),
    .rst_n         (core_rst_reg_n),
    .port_en       (port_en),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .slice_id      (3'd3),
    .rx_valid      (link3_rx_valid),
    .rx_data       (link3_rx_data),
    .rx_ctrl       (link3_rx_ctrl),
    .rx_credit     (link3_rx_credit),
    .rx_credit_tag (link3_rx_credit_tag),
    .tx_valid      (link3_tx_valid),
    .tx_data       (link3_tx_data),
    .tx_ctrl       (link3_tx_ctrl),
    .tx_credit     (link3_tx_credit),
    .up            (link3_up),
    .partner_up    (link3_partner_up),
    .link_clk      (link3_clk),
    .xo_valid      (xo_valid[3]),
    .xo_data       (xo_data[3]),
    .xi_valid      (xi_valid[3]),
    .xi_data       (xi_data[3]),
    .xi_src        (xi_src[3]),
    .req_valid     (req_valid[3]),
    .req_dest      (req_dest[3]),
    .gnt_valid     (gnt_valid[3]),
    .gnt_dest      (gnt_dest[3]),
    .crd_valid     (crd_valid[3]),
    .crd_src       (crd_src[3]),
    .avail         (avail[3]),
    .cfg_up_valid  (cfg_up_valid[3]),
    .cfg_up_data   (cfg_up_data[3]),
    .cfg_up_ack    (cfg_up_ack[3]),
    .cfg_sel       (cfg_sel[3]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[3]),
    .cfg_rsp_valid (cfg_rsp_valid[3]),
    .cfg_rsp_data  (cfg_rsp_data)
  );

  noosa_slice u_slice4 (
    .clk           (core_clk),
    .rst_n         (core_rst_reg_n),
    .port_en       (port_en),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .slice_id      (3'd4),
    .rx_valid      (link4_rx_valid),
    .rx_data       (link4_rx_data),
    .rx_ctrl       (link4_rx_ctrl),
    .rx_credit     (link4_rx_credit),
    .rx_credit_tag (link4_rx_credit_tag),
    .tx_valid      (link4_tx_valid),
    .tx_data       (link4_tx_data),
    .tx_ctrl       (link4_tx_ctrl),
    .tx_credit     (link4_tx_credit),
    .up            (link4_up),
    .partner_up    (link4_partner_up),
    .link_clk      (link4_clk),
    .xo_valid      (xo_valid[4]),
    .xo_data       (xo_data[4]),
    .xi_valid      (xi_valid[4]),
    .xi_data       (xi_data[4]),
    .xi_src        (xi_src[4]),
    .req_valid     (req_valid[4]),
    .req_dest      (req_dest[4]),
    .gnt_valid     (gnt_valid[4]),
    .gnt_dest      (gnt_dest[4]),
    .crd_valid     (crd_valid[4]),
    .crd_src       (crd_src[4]),
    .avail         (avail[4]),
    .cfg_up_valid  (cfg_up_valid[4]),
    .cfg_up_data   (cfg_up_data[4]),
    .cfg_up_ack    (cfg_up_ack[4]),
    .cfg_sel       (cfg_sel[4]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[4]),
    .cfg_rsp_valid (cfg_rsp_valid[4]),
    .cfg_rsp_data  (cfg_rsp_data)
  );

  noosa_slice u_slice5 (
    .clk           (core_clk),
    .rst_n         (core_rst_reg_n),
    .port_en       (port_en),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10]),
    .slice_id      (3'd5),
    .rx_valid      (link5_rx_valid),
    .rx_data       (link5_rx_data),
    .rx_ctrl       (link5_rx_ctrl),
    .rx_credit     (link5_rx_credit),
    .rx_credit_tag (link5_rx_credit_tag),
    .tx_valid      (link5_tx_valid),
    .tx_data       (link5_tx_data),
    .tx_ctrl       (link5_tx_ctrl),
    .tx_credit     (link5_tx_credit),
    .up            (link5_up),
    .partner_up    (link5_partner_up),
    .link_clk      (link5_clk),
    .xo_valid      (xo_valid[5]),
    .xo_data       (xo_data[5]),
    .xi_valid      (xi_valid[5]),
    .xi_data       (xi_data[5]),
    .xi_src        (xi_src[5]),
    .req_valid     (req_valid[5]),
    .req_dest      (req_dest[5]),
    .gnt_valid     (gnt_valid[5]),
    .gnt_dest      (gnt_dest[5]),
    .crd_valid     (crd_valid[5]),
    .crd_src       (crd_src[5]),
    .avail         (avail[5]),
    .cfg_up_valid  (cfg_up_valid[5]),
    .cfg_up_data   (cfg_up_data[5]),
    .cfg_up_ack    (cfg_up_ack[5]),
    .cfg_sel       (cfg_sel[5]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[5]),
    .cfg_rsp_valid (cfg_rsp_valid[5]),
    .cfg_rsp_data  (cfg_rsp_data)
  );

  noosa_slice u_slice6 (
    .clk           (core_clk),
    .rst_n         (core_rst_reg_n),
    .port_en       (port_en),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12]),
    .slice_id      (3'd6),
    .rx_valid      (link6_rx_valid),
    .rx_data       (link6_rx_data),
    .rx_ctrl       (link6_rx_ctrl),
    .rx_credit     (link6_rx_credit),
    .rx_credit_tag (link6_rx_credit_tag),
    .tx_valid      (link6_tx_valid),
    .tx_data       (link6_tx_data),
    .tx_ctrl       (link6_tx_ctrl),
    .tx_credit     (link6_tx_credit),
    .up            (link6_up),
    .partner_up    (link6_partner_up),
    .link_clk      (link6_clk),
    .xo_valid      (xo_valid[6]),
    .xo_data       (xo_data[6]),
    .xi_valid      (xi_valid[6]),
    .xi_data       (xi_data[6]),
    .xi_src        (xi_src[6]),
    .req_valid     (req_valid[6]),
    .req_dest      (req_dest[6]),
    .gnt_valid     (gnt_valid[6]),
    .gnt_dest      (gnt_dest[6]),
    .crd_valid     (crd_valid[6]),
    .crd_src       (crd_src[6]),
    .avail         (avail[6]),
    .cfg_up_valid  (cfg_up_valid[6]),
    .cfg_up_data   (cfg_up_data[6]),
    .cfg_up_ack    (cfg_up_ack[6]),
    .cfg_sel       (cfg_sel[6]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[6]),
    .cfg_rsp_valid (cfg_rsp_valid[6]),
    .cfg_rsp_data  (cfg_rsp_data)
  );

  noosa_slice u_slice7 (
    .clk           (core_clk),
    .rst_n         (core_rst_reg_n),
    .port_en       (port_en),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14]),
    .slice_id      (3'd7),
    .rx_valid      (link7_rx_valid),
    .rx_data       (link7_rx_data),
    .rx_ctrl       (link7_rx_ctrl),
    .rx_credit     (link7_rx_credit),
    .rx_credit_tag (link7_rx_credit_tag),
    .tx_valid      (link7_tx_valid),
    .tx_data       (link7_tx_data),
    .tx_ctrl       (link7_tx_ctrl),
    .tx_credit     (link7_tx_credit),
    .up            (link7_up),
    .partner_up    (link7_partner_up),
    .link_clk      (link7_clk),
    .xo_valid      (xo_valid[7]),
    .xo_data       (xo_data[7]),
    .xi_valid      (xi_valid[7]),
    .xi_data       (xi_data[7]),
    .xi_src        (xi_src[7]),
    .req_valid     (req_valid[7]),
    .req_dest      (req_dest[7]),
    .gnt_valid     (gnt_valid[7]),
    .gnt_dest      (gnt_dest[7]),
    .crd_valid     (crd_valid[7]),
    .crd_src       (crd_src[7]),
    .avail         (avail[7]),
    .cfg_up_valid  (cfg_up_valid[7]),
    .cfg_up_data   (cfg_up_data[7]),
    .cfg_up_ack    (cfg_up_ack[7]),
    .cfg_sel       (cfg_sel[7]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[7]),
    .cfg_rsp_valid (cfg_rsp_valid[7]),
    .cfg_rsp_data  (cfg_rsp_data)
  );

  noosa_xbar u_xbar (
    .clk          (core_clk),
    .rst_n        (core_rst_reg_n),
    .xo_valid     (xo_valid),
    .xo_data      (xo_data),
    .select_valid (select_valid),
    .select       (select),
    .xi_valid     (xi_valid),
    .xi_data      (xi_data),
    .xi_src       (xi_src)
  );

  noosa_alloc u_alloc (
    .clk          (core_clk),
    .rst_n        (core_rst_reg_n),
    .req_valid    (req_valid),
    .req_dest     (req_dest),
    .gnt_valid    (gnt_valid),
    .gnt_dest     (gnt_dest),
    .crd_valid    (crd_valid),
    .crd_src      (crd_src),
    .avail        (avail),
    .select_valid (select_valid),
    .select       (select)
  );

  noosa_cfg u_cfg (
    .clk                (core_clk),
    .rst_n              (core_rst_reg_n),
    .cfg_up_valid       (cfg_up_valid),
    .cfg_up_data        (cfg_up_data),
    .cfg_up_ack         (cfg_up_ack),
    .cfg_sel            (cfg_sel),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_data       (cfg_rsp_data),
    .pll_write          (pll_write),
    .pll_write_data     (pll_write_data),
    .pll_busy           (pll_busy),
    .pll_ctrl           (pll_ctrl),
    .lock_sync          (lock_sync),
    .link_quiesce       (link_quiesce),
    .soft_reset_request (soft_reset_request)
  );

  noosa_clkrst u_clkrst (
    .ref_clk            (ref_clk),
    .scan_clk           (scan_clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .pll_clk            (pll_clk),
    .pll_lock           (pll_lock),
    .core_clk           (core_clk),
    .pll_div            (pll_div),
    .pll_trim           (pll_trim),
    .pll_bypass         (pll_bypass),
    .link_quiesce       (link_quiesce),
    .soft_reset_request (soft_reset_request),
    .pll_write          (pll_write),
    .pll_write_data     (pll_write_data),
    .pll_busy           (pll_busy),
    .pll_ctrl           (pll_ctrl),
    .lock_sync          (lock_sync),
    .port_en            (port_en),
    .core_rst_reg_n     (core_rst_reg_n)
  );

  noosa_pll u_pll (
    .REF_CLK (ref_clk),
    .DIV     (pll_div),
    .TRIM    (pll_trim),
    .BYPASS  (pll_bypass),
    .CLK_OUT (pll_clk),
    .LOCK    (pll_lock)
  );

  // Latency without contention (review finding R8). The assertions are held off while the pin
  // reset or the core reset is low: a gate-level run starts from random states, and the core
  // reset register takes the pin reset only at the first clock edge.

  // Whether a source other than the one given has a request pending for an output
  function automatic logic others_pending(input logic [7:0][7:0] pending_flags, input int source, input int output_port);
    logic found;
    found = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (s != source && pending_flags[s][output_port]) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // Request to grant. The request register of a slice drives req_valid in cycle R, and the
  // allocator's pending count shows the request in R+1. If then its source has nothing else
  // pending, no other source has a request for its output, a slot is free and neither its
  // source nor its output was granted in R+1, the grant is registered in R+2 and the slice's
  // grant register loads it in R+3, within the limit of 4.
  for (genvar s = 0; s < 8; s++) begin : g_request_source
    for (genvar d = 0; d < 8; d++) begin : g_request_output
      a_request_to_grant: assert property (
        @(posedge core_clk) disable iff (!core_rst_reg_n || !rst_n)
        $past(req_valid[s] && req_dest[s] == 3'(d) && u_alloc.pending_any[s] == 8'd0 && core_rst_reg_n)
        && u_alloc.pending_any[s] == 8'(1 << d)
        && u_alloc.pending[s][d] == 2'd1
        && u_alloc.slot_ok[d][s]
        && gnt_valid[s] == 1'b0
        && u_alloc.out_granted[d] == 1'b0
        && others_pending(u_alloc.pending_any, s, d) == 1'b0
        |=> gnt_valid[s] && gnt_dest[s] == 3'(d)
      ) else $error("request to grant: source %0d to output %0d was not granted 2 cycles after its request without contention", s, d);
    end
  end

  // Payload read to egress. Reads follow grants at a fixed latency: a grant registered in
  // cycle G loads the source slice's grant register in G+1, which addresses the payload SRAM;
  // the read register holds the words in G+2, the output register sends word 0 in G+4 and
  // word 1 in G+5, and the destination multiplexer register holds them in G+5 and G+6, one
  // cycle before the destination's input register writes each into its egress buffer.
  // Payload read to egress buffer is then 5 cycles against the limit of 7; a grant meets no
  // contention after it is made.
  for (genvar s = 0; s < 8; s++) begin : g_grant_source
    for (genvar d = 0; d < 8; d++) begin : g_grant_output
      a_grant_to_word0: assert property (
        @(posedge core_clk) disable iff (!core_rst_reg_n || !rst_n)
        $past(gnt_valid[s] && gnt_dest[s] == 3'(d) && core_rst_reg_n, 5)
        && $past(core_rst_reg_n, 4)
        && $past(core_rst_reg_n, 3)
        && $past(core_rst_reg_n, 2)
        && $past(core_rst_reg_n, 1)
        |-> xi_valid[d] && xi_src[d] == 3'(s)
      ) else $error("payload read to egress: output %0d did not receive word 0 from source %0d 5 cycles after the grant", d, s);
      a_grant_to_word1: assert property (
        @(posedge core_clk) disable iff (!core_rst_reg_n || !rst_n)
        $past(gnt_valid[s] && gnt_dest[s] == 3'(d) && core_rst_reg_n, 6)
        && $past(core_rst_reg_n, 5)
        && $past(core_rst_reg_n, 4)
        && $past(core_rst_reg_n, 3)
        && $past(core_rst_reg_n, 2)
        && $past(core_rst_reg_n, 1)
        |-> xi_valid[d] && xi_src[d] == 3'(s)
      ) else $error("payload read to egress: output %0d did not receive word 1 from source %0d 6 cycles after the grant", d, s);
    end
  end

endmodule
